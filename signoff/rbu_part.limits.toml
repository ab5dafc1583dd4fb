# Bundle partition rbu_part, hardened and placed eight times in rbu_top.
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling, twice the planned 28,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]               # analysis figures of the memories
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeram7_128x64 = 1.0
fakeram7_64x28 = 1.0

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze, 159.84 x 128.79 um from 52% utilization
max = 20586.0
