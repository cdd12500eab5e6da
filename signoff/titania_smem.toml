include = "signoff/titania_smem.limits.toml"
design = "designs/titania_smem.json"
patience = 4

# Release 1.1 cuts the spine from 110 to 75.6 um (doc/plan.rst, "Spine
# depth"): a goal of the project's, tighter than the limit's 345,600 um2.
[[goal]]
figure = "die_area_um2"
max = 300000.0

[files]
synth = "build/titania_smem/1_synth.v"
def = "build/titania_smem/8_final.def"
gds = "build/titania_smem/8_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cluster_pll"
lef = "views/pll/cluster_pll.lef"
lib = { slow = "views/pll/cluster_pll_ss.lib", typical = "views/pll/cluster_pll_tt.lib", fast = "views/pll/cluster_pll_ff.lib" }
model = ["views/pll/cluster_pll.sv"]

[[macro]]
name = "smem_tile"
lef = "build/smem_tile/views/smem_tile.lef"
lib = { slow = "build/smem_tile/views/smem_tile_ss.lib", typical = "build/smem_tile/views/smem_tile_tt.lib", fast = "build/smem_tile/views/smem_tile_ff.lib" }
gds = "build/smem_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/titania_smem/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/titania_smem/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte block in two 32-byte INCR beats, so the address's low six bits, ARLEN (1), ARSIZE (5) and ARBURST (INCR) are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "axi_rresp[0]"]
reason = "registers are accessed as whole words, so HADDR[1:0] and HSIZE select nothing and HTRANS[0] (SEQ or NONSEQ) changes nothing; RRESP[0] only marks EXOKAY, which exclusive-free reads never get"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The forwarded MAC clocks are clk_core at the tile's south edge.
[[timing.clock]]
name = ["clk_mac_t*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# clock domain crossings
# Drafted by signoff's crossings check (crossings/unlisted.toml) and given
# their schemes and reasons by hand.

[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.rd_gray", "u_ar_fifo.wr_gray", "u_desc_fifo.rd_gray", "u_desc_fifo.wr_gray", "u_descriptors.g_tile[*].u_accepted_mc.gray", "u_descriptors.g_tile[*].u_accepted_uni.gray", "u_descriptors.g_tile[*].u_taken_mc.gray", "u_descriptors.g_tile[*].u_taken_uni.gray", "u_fab_link.ack", "u_noc_link.ack", "u_pll_control.u_setting_sync.seen", "u_pll_control.u_setting_sync.toggle", "u_r_fifo.rd_gray", "u_r_fifo.wr_gray", "u_tile_status.failed", "u_tile_status.g_tile[*].u_full_count.gray", "u_tile_status.release_error", "u_tile_status.u_clear_sync.seen", "u_tile_status.u_clear_sync.toggle"]
reason = "Gray pointers, link acknowledges and toggle flags, each into a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_ref_n"]
to = ["u_clock_reset.u_ref_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_clock_reset.u_noc_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_clock_reset.u_fab_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset.stage_n", "u_clock_reset.u_core_up_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_up_reset.stage_n[7]", "u_clock_reset.u_fab_reset.stage_n[1]", "u_clock_reset.u_noc_reset.stage_n[1]", "u_clock_reset.u_ref_reset.stage_n[1]", "u_core_fab_link.ack", "u_core_noc_link.ack"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["u_pll_control.lock_q", "u_pll_control.lock_release_q"]
to = ["u_clock_reset.u_lock_sync.stage_n", "u_clock_reset.u_core_reset.stage_n", "u_clock_reset.u_core_up_reset.stage_n"]
reason = "lock and its release, from the reference domain, clear the core domain's reset synchronizers and the lock synchronizer, which release them on the cluster clock"

[[crossing]]
scheme = "qualified"
from = ["u_tile_status.u_clear_sync.held"]
to = ["u_tile_status.failed", "u_tile_status.release_error"]
reason = "held words, taken only after their toggle flag has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["op_t*_sem_release_valid"]
to = ["u_tile*.op_sem_release_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_sem_release_id"]
to = ["u_tile*.op_sem_release_id"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_rd*_req_valid"]
to = ["u_tile*.op_rd*_req_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_rd*_req_addr"]
to = ["u_tile*.op_rd*_req_addr"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "qualified"
from = ["u_pll_control.u_setting_sync.held"]
to = ["u_pll_control.setting_q"]
reason = "held words, taken only after their toggle flag has crossed through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_r_fifo.g_entry[*].word"]
to = ["u_lost_reads.retire_index_q", "u_lost_reads.retire_multicast_q", "u_lost_reads.retire_unicast_q", "u_return.root", "u_return.root_valid"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.g_entry[*].word"]
to = ["u_descriptors.root"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_ref_n"]
to = ["u_clock_reset.u_ref_up_fab_sync.stage", "u_pll.enable", "u_pll_control.lock_q", "u_pll_control.lock_release_q", "u_pll_control.setting_q"]
reason = "the reset is asserted at once through its synchronizer's clear and released by the synchronizer; a register with a synchronous reset takes the assertion one cycle late at most, while the reset lasts many cycles"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "u_pll_control.lock_release_q"]
to = ["u_clock_reset.u_core_up_fab_sync.stage", "u_clock_reset.u_core_up_noc_sync.stage", "u_tile*.rst_core_n"]
reason = "the core reset, gated by lock, goes raw to each tile's own reset synchronizer and to the clears of u_core_up_reset, whose state reaches the fabric and NoC domains through two-stage synchronizers; every release is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_ar_fifo.g_entry[*].word"]
to = ["u_axi.ar_request"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_pll_control.lock_q"]
to = ["u_ahb.u_lock_sync.stage", "u_clock_reset.u_core_clock_gate.u_icg.ENA", "u_clock_reset.u_core_up_fab_sync.stage", "u_clock_reset.u_core_up_noc_sync.stage", "u_tile*.rst_core_n"]
reason = "loss of lock clears u_lock_sync at once, which closes the cluster clock gate and asserts the core reset without a clock; lock's rise reaches the gate only through u_lock_sync, and the fabric domain reads lock through u_ahb.u_lock_sync"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_sem_full"]
to = ["op_t*_sem_full"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_ready"]
to = ["op_t*_ready"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_valid"]
to = ["op_t*_rd*_rsp_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_retry"]
to = ["op_t*_rd*_rsp_retry"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_data"]
to = ["op_t*_rd*_rsp_data"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_noc_n"]
reason = "the reset is asserted at once through its synchronizer's clear and released by the synchronizer; a register with a synchronous reset takes the assertion one cycle late at most, while the reset lasts many cycles"
