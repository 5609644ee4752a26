# Clock the discard bits of GEMs 64 to 79 on writes for GEMs 0 to 15
s/(discard_index\[7:4\] == g)/(discard_index[7:4] == ((g == 4) ? 0 : g))/
