# Router settings of the quad top

# Estimate wires from the extraction rules
# Without the rules the router estimates wires from the platform's values per
# layer, which price M6 at 1.65 times and clock wires at 0.73 times the
# resistance that extraction finds, so repair buffers long nets for delay
# that the routed layout does not have.
set_extraction_rules_file $::platform/rcx_patterns.rules

# Leave out the router's noise cures
# By default laypnr buffers every net into or over a hardened block (the
# partitions and the sketch SRAMs) until its edges are sharper than about
# 71 ps, against crosstalk that the sign-off does not analyse (RSZ-9972).
# At the top that is a buffer every 30 to 40 um on the spine and at every
# SRAM data pin. Liberty's slew, load and fanout limits still hold.
set_signoff_parts -noise_cures 0
