# SETUP REPAIR AT PLACEMENT
# Placement itself only repairs slew and load, which left the placed setup
# 167 ps short. Setup is repaired here with ideal clocks, ahead of the SLVT
# swap in the merge loop, so that the swap spends its budget on what repair
# could not mend. This stage does not apply the list of barred cells by
# itself, so it is applied before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns

source $::env(LAYOUT_DIR)/merge_vt.tcl
