# Tool commands

# Synthesis runs a Tcl script that reads its settings from the environment.
SYNTHESIS = gatesyn tools/synth.tcl
SYNTH_EFFORT = medium
SYNTH_EFFORT_urt_quad = high

# The router takes OpenROAD's commands and Tcl; -exit ends it after the script.
ROUTER = laypnr -exit

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version

# Router settings of each level, sourced after the constraints of every stage
ROUTER_SETTINGS_urt_port =
ROUTER_SETTINGS_urt_quad = tools/router_settings.tcl

# Options of the router's own that the repair steps add, sourced with the constraints
REPAIR_OPTIONS = tools/repair_options.tcl
