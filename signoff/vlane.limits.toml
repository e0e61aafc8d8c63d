# Vertical lifting lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 10000                      # twice the partition's own estimate of 5,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top has 2%

[routing]
top_layer = "TopMetal1"            # signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the top's ring alone

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]
