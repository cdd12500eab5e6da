# Titania-SMEM tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                     # twice the planned 25,000

[limits]
ir_drop_pct = 1.0                 # tile share of the 3% budget; the top has 2%

[timing]
max_delay_ns = 0.909              # asynchronous reset input, one cluster period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0     # full access

# Outline at the specification's 48% utilization: 5,036 um2 of standard cells
# at RTL freeze over the core less sixteen 702 um2 SRAMs, plus the core margins
[[goal]]
figure = "die_area_um2"
max = 22400.0
