source constraints/msdd_tile.func.sdc

# Uncertainty over the tile's own slack at the slow corner (0.09 ns setup,
# 0.29 ns hold), so that both checks fail
set_clock_uncertainty -setup 1.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.5 [get_clocks core_clk]
