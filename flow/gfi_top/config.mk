export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_SCRIPTS = $(PROJECT_ROOT)/flow/gfi_top

# design
export DESIGN_NAME = gfi_top
export DESIGN_NICKNAME = gfi_top
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gfi_top_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# partition abstract
# The partition enters as a black box with its abstract LEF and a Liberty model for each corner. Its
# Liberty cell is read before the RTL, so synthesis never elaborates the partition's own RTL. The views and
# the layout come from make variables, so that a run can take early views or the released ones.
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/gfi_partition/base/views
export PARTITION_GDS ?= $(PROJECT_ROOT)/build/gfi_partition/base/results/6_final.gds
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/gfi_partition.lef
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_VIEWS)/gfi_partition_slow.lib)
# Before the partition has a layout, the top's GDS holds an empty partition cell.
export ADDITIONAL_GDS = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(ADDITIONAL_GDS),,|gfi_partition)

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/gfi_partition_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/gfi_partition_fast.lib)

# floorplan
# Two rows of four partitions face the spine, with a column for the stream and AHB-Lite pins on the west
# edge. For the partition outline of 237.978 x 170.910 um, columns on a 248.4 um pitch (0.432 um grid)
# span 21.600 to 1004.778 um in x, and the rows with the 86.4 um spine 1.350 to 429.570 um in y. A 20.25 um
# column on each side and 1.35 um margins give the outline below. partitions.tcl reads the column, channel
# and spine sizes and stops when the outline no longer holds the array.
export DIE_AREA = 0 0 1026.378 430.920
export CORE_AREA = 1.350 1.350 1025.028 429.570
export TOP_WEST_COLUMN = 20.0
export TOP_CHANNEL = 10.0
export TOP_SPINE_HEIGHT = 86.4
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/partitions.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/pins.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
# Seven chains serve core_clk and one fabric_clk. Their ends lie at the east edge, with the scan pins.
export PLACE_DENSITY = 0.50
# Timing-driven global placement repairs the netlist at each of its timing iterations. Kept at an overflow
# of 0.19, the second repair (6,129 buffers in, 5,100 out) raised the overflow to 0.34, where it stayed while
# the penalty grew until the placer gave up (GPL-0305, seen at six and at eight threads). The repairs inside
# the placer are therefore reverted; they still weight the nets, and the resize step after placement
# repairs the netlist on the placed cells.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/place_post_global.tcl
export SCAN_CHAINS = 8
export SCAN_DOMAINS = core_clk 7 fabric_clk 1
export SCAN_PORT_EDGE = east
# the retiming flops on the partitions' scan outputs already stand in the partition chains
export SCAN_KEEP = scan_retime*

# routing layers (read from the floorplan on)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# clock tree, routing and finishing settings live in their own files, so that a change there reruns only
# the stages that read it
include $(PROJECT_ROOT)/flow/gfi_top/cts.mk
include $(PROJECT_ROOT)/flow/gfi_top/route.mk
