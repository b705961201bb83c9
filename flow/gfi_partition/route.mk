# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post_global.tcl
# the write-back bays' ECO regions are cleared of the repair's cells on the global routes
export ECO_ROOM = 1
export GRT_DEFAULT_RULE_CLOCKS = 1
# Share of each layer's capacity that global routing leaves to the detailed router; the platform leaves 25% of
# every layer. Over the SRAMs, which block M1 to M4, M6 is the only horizontal layer, and with a quarter of it
# held back the register tree's trunks went round the first link bank under its south edge (a three-pin net of
# 62 um half perimeter took about 185 um), so that the leaves west of the bank came up to 60 ps later at FF
# than on placement parasitics. With a tenth of M5 and M6 held back, a fresh global route of run P24's tree
# stage kept every register's clock arrival at FF within -22.7 and +18.7 ps of its placement estimate and read
# -164.5 ps setup and -11.0 ps hold before repair, against -405.2 and -42.3 ps with the platform's shares.
# M2 to M4 keep the platform's quarter: with a tenth of M4 and none of M5 and M6 (run P25) timing was better
# still, but its detailed route kept more violations after every pass (8,987 after the fifth against 1,769 in
# run P25b, which has these shares) and did not converge (the trials are in run P25's record).
export GRT_LAYER_ADJUSTMENTS = M2-M4 0.25 M5-M6 0.10
# The detailed route ends after pass 40 (the platform runs to pass 64). From run P25b's global routes the
# router came to 13 violations after pass 32 and kept 13 through pass 50, while its passes 42 to 48 took up to
# 11 minutes each and pass 51 spent over 40 minutes on one worker with the other eleven threads idle, when it
# was stopped (run P26's record). The violations that the route leaves stay for the sign-off's DRC.
export DETAILED_ROUTE_END_ITERATION = 40
# Repair on global-route parasitics. It was skipped while timing held after the tree (it once took over 40
# minutes), but in run P9 placement parasitics read -16.7 ps after the tree and global routing -150.5 ps
# (TNS -108 ns): the engine's operand selects, buffered on placement estimates, run long on the routed
# layers. The repair now runs on the global routes, without its last-gasp pass.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_LAST_GASP = 1
# Hold repair in the ECO stage keeps the clock-tree stage's margin.
export HOLD_SLACK_MARGIN = 20
# slew margin of the repair on global routes, in percent (see route_pre_global.tcl)
export GRT_SLEW_MARGIN = 20
