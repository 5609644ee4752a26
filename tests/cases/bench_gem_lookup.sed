# Let a register access take the GEM table in the cycle of a header lookup
s/assign access_issue = access_pending \&\& init_done \&\& !lookup;/assign access_issue = access_pending \&\& init_done;/
