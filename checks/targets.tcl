# Clock tree and lane capture limits

# core_clk insertion, ps
set limit(partition_insertion) 280
set limit(top_insertion) 350
set limit(total_insertion) 650

# core_clk skew, ps
set limit(partition_skew) 60
set limit(quad_skew) 120

# axi_clk against core_clk at the top, ps
set limit(axi_match) 30

# Clock-minus-data spread over the 33 inputs of a port, ps
set limit(lane_spread) 90
