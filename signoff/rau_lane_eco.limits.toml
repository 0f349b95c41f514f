# Boehmite-RAU execute lane after the saturating fetch-add ECO, from its specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the estimated 21,000

[limits]
ir_drop_pct = 0.75                 # of the 3% per rail; the top keeps 2.25%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for drop analysis (estimate)
[power.macro_mw]
fakeram_256x64 = 1.5

# clk, functional at 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# clk, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 54% starting utilization, 1.2 times wider than tall, fixed at
# RTL freeze; the ECO keeps it
[[goal]]
figure = "die_area_um2"
max = 9700
