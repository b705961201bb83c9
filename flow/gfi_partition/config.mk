export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# design
export DESIGN_NAME = gfi_partition
export DESIGN_NICKNAME = gfi_partition
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gfi_partition_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The area script maps for delay here. A 24-bit adder took 173 ps at the slow corner with it and 356 ps with
# the speed script, which turns the prefix carry into chains of MAJ cells.
export ABC_AREA = 1
# The microcode and seed tables are ROMs, which synthesis maps to gates.
export SYNTH_MEMORY_MAX_BITS = 65536

# floorplan
# The outline is fixed at 1.4:1 from the first synthesis of the full RTL at 52% utilization, scan flops
# counted; flow/scripts/size_core.tcl derives it.
export DIE_AREA ?= 0 0 237.978 170.910
export CORE_AREA ?= 1.350 1.350 236.628 169.560
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/partition_pins.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# routing layers (read from the floorplan on)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement, clock tree, routing and finishing settings live in their own files, so that a change there reruns
# only the stages that read it
include $(PROJECT_ROOT)/flow/gfi_partition/place.mk
include $(PROJECT_ROOT)/flow/gfi_partition/cts.mk
include $(PROJECT_ROOT)/flow/gfi_partition/route.mk
