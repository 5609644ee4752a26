# Tie the input of the partition's first core_clk leaf buffer low, which cuts
# its branch of the tree off the clock
/ clkbuf_leaf_0_core_clk (/s/\.A([^)]*)/.A(1'b0)/
