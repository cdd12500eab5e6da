include = "signoff/smem_tile.limits.toml"
design = "designs/smem_tile.json"

[files]
synth = "build/smem_tile/1_synth.v"
def = "build/smem_tile/final.def"
gds = "build/smem_tile/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cluster_pll"
lef = "views/pll/cluster_pll.lef"
lib = { slow = "views/pll/cluster_pll_ss.lib", typical = "views/pll/cluster_pll_tt.lib", fast = "views/pll/cluster_pll_ff.lib" }
model = ["views/pll/cluster_pll.sv"]

[[mode]]
name = "func"
sdc = ["constraints/smem_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_tile/shift.sdc"]

# Port budgets from the top's arrivals at the tile pins over the eight
# placements (doc/plan.rst, Timing budgets)
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [-0.020, 0.72]

[[timing.port]]
name = ["desc_row_len*", "desc_row_count*", "desc_offset*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [-0.015, 0.50]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [-0.015, 0.56]

[[timing.port]]
name = ["rdreq_addr*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [-0.015, 0.61]

[[timing.port]]
name = ["rdreq_tag*"]
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [-0.015, 0.57]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [-0.015, 0.60]

[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.020, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [-0.015, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by the tile's own reset synchronizer"
