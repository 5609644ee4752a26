# Clock limits far below any built tree

source checks/targets.tcl

# Tighten the partition's tree
# Both limits lie far below what a tree over the partition's 24,000 sinks
# can reach.
set limit(partition_insertion) 100
set limit(partition_skew) 5
