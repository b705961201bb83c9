# Applied to a copy of rtl/partition_ctrl.v: the reset no longer clears the done flag of a group, so
# seq_group_done stays unknown after reset and the four-state reset simulation must name it.
0,/phase_done <= 1'b0;/{/phase_done <= 1'b0;/d}
