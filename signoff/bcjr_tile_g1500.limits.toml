# Murdochite-BCJR engine tile, speed grade 1500: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Static drop: the tile's share of the 3% per rail, measured from its own
# supply pins (the top holds 2.0% to those pins)
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
