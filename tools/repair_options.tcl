# Router options of the repair steps

# Pad only the hold ends that miss
# laypnr's hold repair otherwise keeps its margin at every end that meets hold
# narrowly, which put a buffer on most of the short scan links. Other routers
# take the plain command.
set ::hold_repair_options {-hold_missed_only}
