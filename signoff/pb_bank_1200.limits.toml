# Firecrest-PB bank partition, 1.2 GHz grade: the specification's limits
# with the functional clock at 833 ps. The SRAMs' power scales with the
# clock from the specification's 4 mW and 2.5 mW at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.8
fakeram_256x64 = 3.0
