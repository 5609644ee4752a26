# Top constraints with an axi_clk hold margin far above the specification's

source constraints/urt_quad.func.sdc

# Demand 400 ps of hold on axi_clk
# No axi_clk path is built that slow, so every axi_clk endpoint must miss.
set_clock_uncertainty -hold 400 [get_clocks axi_clk]
