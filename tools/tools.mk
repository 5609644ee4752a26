# Tool commands

# Synthesis runs a Tcl script that reads its settings from the environment.
SYNTHESIS = gatesyn tools/synth.tcl
SYNTH_EFFORT = medium

# The router takes OpenROAD's commands and Tcl; -exit ends it after the script.
ROUTER = laypnr -exit

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version
