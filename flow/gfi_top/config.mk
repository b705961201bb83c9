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
# Liberty cell is read before the RTL, so synthesis never elaborates the partition's own RTL.
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/gfi_partition/base/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/gfi_partition.lef
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_VIEWS)/gfi_partition_slow.lib)

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/gfi_partition_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/gfi_partition_fast.lib)

# floorplan
# Two rows of four partitions face the spine, with a column for the stream and AHB-Lite pins on the west
# edge. For the partition outline of 245.916 x 176.580 um the array spans 21.600 to 1036.044 um in x, so
# a 20.25 um column on each side and 1.35 um margins give the outline below. partitions.tcl reads the
# column, channel and spine sizes and stops when the outline no longer holds the array.
export DIE_AREA = 0 0 1057.644 442.260
export CORE_AREA = 1.350 1.350 1056.294 440.910
export TOP_WEST_COLUMN = 20.0
export TOP_CHANNEL = 10.0
export TOP_SPINE_HEIGHT = 86.4
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/pins.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export PLACE_DENSITY = 0.50

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
