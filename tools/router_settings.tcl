# Router settings of the quad top

# Estimate wires from the extraction rules
# Without the rules the router estimates wires from the platform's values per
# layer, which price M6 at 1.65 times and clock wires at 0.73 times the
# resistance that extraction finds, so repair buffers long nets for delay
# that the routed layout does not have.
set_extraction_rules_file $::platform/rcx_patterns.rules

# Aim at a sign-off by Liberty tables
# The sign-off times the layout in OpenSTA with the tables, 5% derates and
# extracted wires, and has no crosstalk analysis. Without this aim laypnr
# reads nets as a crosstalk-aware sign-off would and buffers long nets for
# edges that switching neighbours might throw. Slew, load and fanout limits
# still hold.
set_signoff_aim -placed
