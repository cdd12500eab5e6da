# Titania-SMEM cluster top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # top share of the 3% budget, and the PLL supply's 2%

[timing]
max_delay_ns = 2.5                # longest crossing bound, fabric period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.cluster_pll = 3.0        # on VDDA

[[goal]]
figure = "bench_operand_issue_pct"
min = 90.0

# Outline: eight tiles at their outline in one row, channels of at most 12 um,
# the operand buffer strip and the 110 um spine
[[goal]]
figure = "die_area_um2"
max = 345600.0
