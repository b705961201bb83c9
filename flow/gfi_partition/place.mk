# placement
# At 0.55 the register file's bins held 80 to 96% cell area after the tree (run P13: gate copies, tree buffers
# and hold buffers land there), and global routing kept over 1,200 congested edges in it. The placeable area
# is 39.9% full at global placement, so 0.47 spreads every region by about a sixth more.
export PLACE_DENSITY = 0.47
# Timing-driven global placement repairs the netlist at each of its timing iterations. Kept at an overflow
# of 0.19, the second repair (6,129 buffers in, 5,100 out) raised the overflow to 0.34, where it stayed while
# the penalty grew until the placer gave up (GPL-0305, seen at six and at eight threads). The repairs inside
# the placer are therefore reverted; they still weight the nets, and the resize step after placement
# repairs the netlist on the placed cells.
export GPL_KEEP_OVERFLOW = 0
# The register file's bins (x 50 to 110, y 125 to 150 um) reached 91 to 98% cell area after the tree at 0.47
# alone, since the resize step and the tree stage add about as much again there as global placement leaves.
# A partial blockage at 30% held them to 24 to 50% after the tree, and global routing then had no overflow.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_pre_global.tcl
export REGFILE_REGION = 50,125,110,150
export REGFILE_DENSITY = 30
# scan stitching, and the cells that global placement leaves in the ECO regions marked for later stages
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post_global.tcl
export SCAN_CHAINS = 16
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_pre_detail.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post_detail.tcl
