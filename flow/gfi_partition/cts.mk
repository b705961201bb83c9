# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
# Clock gates are copied for groups of registers within this half perimeter (um) and count. On run P13's
# placement, groups of 32 within 40 um made 1,374 copies against 2,453 for 16 within 24 um, left 6 clock pins
# over 60 ps at SS against 54, and halved the congested edges of global routing.
export GATE_GROUP_SPAN = 40
export GATE_GROUP_SINKS = 32
# longest signal net that the step before the tree leaves unbuffered, in um
export PRE_CTS_MAX_WIRE = 100
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers took about 46 ps off the partition's insertion in a trial tree on run P12's placement
# (median register clock arrival 341 against 387 ps at SS, placement parasitics).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Leaf clusters of up to 50 um left 188 ps of slew at the typical corner on the far pins of a matrix element's
# gated net (limit 60 ps), nearly all of it in the wire. Small clusters keep each leaf net short.
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 15
export SETUP_SLACK_MARGIN = 0

export HOLD_SLACK_MARGIN = 20
# Hold repair after the tree works on placement parasitics. In run P8 the SRAM write data and the scan inputs
# lost 49 ps of hold between the tree (+20.2 ps) and the routed database (-29.2 ps), and the ECO stage can add
# no buffer, so the tree stage repairs to a margin of 40 ps.
export CTS_HOLD_MARGIN = 40
