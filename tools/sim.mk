# SIMULATOR
# Command lines for the checks in scripts/. The scripts fill in the fields in
# braces, so a change of simulator touches only tools/.
SIM_COMMAND ?= $(call simulate,{files},{top},{seed})
SIM_NETLIST_OPTIONS ?= -nospecify
# caps the threads of a check that runs many short simulations
SIM_THREAD_OPTIONS ?= --threads 3 --build-threads 1
export SIM_COMMAND SIM_NETLIST_OPTIONS SIM_THREAD_OPTIONS
