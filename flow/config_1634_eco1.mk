# The grade's settings, with RVT read for the leakage ECO's swapped cells, so
# that the final report and the GDS merge find their Liberty and layouts.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1634.mk

export ASAP7_USE_VT = LVT SLVT RVT
