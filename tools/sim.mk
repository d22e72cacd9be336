# SIMULATOR
# Command lines for the checks in scripts/. The scripts fill in the fields in
# braces, so a change of simulator touches only tools/.
SIM_COMMAND ?= $(call simulate,{files},{top},{seed})
SIM_NETLIST_OPTIONS ?= -nospecify
export SIM_COMMAND SIM_NETLIST_OPTIONS
