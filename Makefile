REVISION ?= base
NUM_CORES ?= 4
PYTHON ?= python3

# The platform sets DONT_USE_CELLS with '=', so the full list goes on the command line. DFFHQx4 has no scan
# twin and is kept out of synthesis. Synthesis maps to LVT alone, and repair may then choose SLVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BUILD_ROOT ?= $(CURDIR)/build
build_dir = $(BUILD_ROOT)/$(1)/$(REVISION)
stamps = $(call build_dir,$(1))/stamps
orfs = mkdir -p $(call build_dir,$(1)) && cd $(call build_dir,$(1)) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(call build_dir,$(1)) \
    RESULTS_DIR=$(call build_dir,$(1))/results \
    LOG_DIR=$(call build_dir,$(1))/logs \
    REPORTS_DIR=$(call build_dir,$(1))/reports \
    OBJECTS_DIR=$(call build_dir,$(1))/objects \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)'

# stage inputs
rtl = $(sort $(wildcard rtl/*.v))
# modules that only the top instantiates; the partition's synthesis does not read them into its netlist
top_rtl = $(addprefix rtl/,gfi_top.v ahb_slave.v fabric_to_core.v sweep_sequencer.v halo_xbar.v stream_dist.v \
  reset_sync.v sync_2ff.v sequencer_stages.v)
level_rtl = $(if $(filter gfi_partition,$(1)),$(filter-out $(top_rtl),$(rtl)),$(rtl))
synth_inputs = $(call level_rtl,$(1)) constraints/$(1)_func.sdc flow/$(1)/config.mk
floorplan_scripts = macro_place partition_pins keepouts partition_pdn scan_swap
place_scripts = place_pre_global place_post_global scan_stitch place_pre_detail place_post_detail eco_room
cts_scripts = cts_pre cts_post eco_room
grt_scripts = route_pre_global route_post_global route_pre_detail eco_room
route_scripts = $(grt_scripts)
mend_scripts = route_mend route_mend_round eco_route_args
eco_scripts = eco eco_apply eco_load net_rename
final_scripts = final_pre_report
stage_scripts = $(wildcard $(foreach script,$($(1)_scripts),flow/scripts/$(script).tcl))
floorplan_inputs = flow/$(1)/config.mk constraints/$(1)_func.sdc $(call stage_scripts,floorplan)
place_inputs = flow/$(1)/config.mk $(wildcard flow/$(1)/place.mk) $(call stage_scripts,place)
cts_inputs = $(wildcard flow/$(1)/cts.mk) constraints/$(1)_func.sdc $(call stage_scripts,cts)
route_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,route)
grt_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,grt)
mend_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,mend)
eco_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,eco)
final_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,final)
reroute_scripts = eco_buffer eco_hold_delay eco_reroute_prep eco_legalize eco_load eco eco_apply net_rename
reroute_inputs = $(wildcard flow/$(1)/route.mk) $(call stage_scripts,reroute)
# hold delay cells of the rerouted ECO: the target at the fast corner and the setup kept at the slow one (ps),
# and the delay cell with its light-load delay at each corner (ps), as the flow's hold repair uses it here
eco_hold_settings = ECO_HOLD_TARGET=10 ECO_HOLD_SETUP=15 ECO_HOLD_CELL=HB4xp67_ASAP7_75t_L \
  ECO_HOLD_CELL_FAST=30 ECO_HOLD_CELL_SLOW=80
# the rerouted ECO's fresh global route: with 30% of the nets, those of the worst slack, routed first, run P19
# read -309.8 ps (TNS -3.2 ns) and hold +3.8 ps on the same placement, where the flow's arguments alone read
# -359.8 ps (TNS -15.6 ns) and hold -61.7 ps
eco_fresh_settings = ECO_REROUTE_FRESH=1 ECO_GRT_ARGS='-critical_nets_percentage 30'

# A stage runs again only when the content of its inputs, the key of the stage before it or the variables
# given on the command line change. Its key is the hash of all three.
# run_stage: level, stage, stage before, output, commands
define run_stage
	@mkdir -p $(call stamps,$(1))
	@key=$$( { cat $(call stamps,$(1))/$(3).key 2>/dev/null; cat $($(2)_inputs); echo '$(MAKEOVERRIDES)'; $(if $($(2)_flags),echo '$($(2)_flags)';) } | sha256sum | cut -c1-64 ); \
	if [ -f $(call build_dir,$(1))/results/$(4) ] && [ "$$key" = "$$(cat $(call stamps,$(1))/$(2).key 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(call stamps,$(1))/$(2).key && \
	  ( $(5) ) && \
	  echo $$key > $(call stamps,$(1))/$(2).key; \
	fi
endef

LEVELS = gfi_partition gfi_top
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-cts $(level)-grt $(level)-route $(level)-mend $(level)-eco \
  $(level)-reroute $(level)-final)

define level_targets
$(1)-synth:
	$$(call run_stage,$(1),synth,none,1_synth.odb,$$(call orfs,$(1)) ASAP7_USE_VT=LVT do-yosys-canonicalize do-yosys && $$(call orfs,$(1)) do-1_synth)
	@cp $(call build_dir,$(1))/results/1_2_yosys.v $(call build_dir,$(1))/results/1_synth.v

$(1)-floorplan: $(1)-synth
	$$(call run_stage,$(1),floorplan,synth,2_floorplan.odb,$$(call orfs,$(1)) do-floorplan)

$(1)-place: $(1)-floorplan
	$$(call run_stage,$(1),place,floorplan,3_place.odb,$$(call orfs,$(1)) do-place)

$(1)-cts: $(1)-place
	$$(call run_stage,$(1),cts,place,4_cts.odb,$$(call orfs,$(1)) do-cts $$(call cts_after,$(1)))

# global routing with its repair, saved on its own so that a detailed route can start from a judged result
$(1)-grt: $(1)-cts
	$$(call run_stage,$(1),grt,cts,5_1_grt.odb,$$(call orfs,$(1)) do-5_1_grt)

$(1)-route: $(1)-grt
	$$(call run_stage,$(1),route,grt,5_route_routed.odb,\
	  $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(call build_dir,$(1))/results/5_route.odb $(call build_dir,$(1))/results/5_route_routed.odb)

# the detailed route's last violations routed again, net by net, on the routed database (route_mend.tcl),
# written as 5_route_mended.odb; with a clean router report the routed database is copied unchanged
$(1)-mend: $(1)-route
	$$(call run_stage,$(1),mend,route,5_route_mended.odb,\
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_mend.tcl RUN_LOG_NAME_STEM=5_2_mend)

# timing repair on the mended database, which leaves its result as 5_route.odb for the final stage; with
# SKIP_ECO=1 in the environment the mended database goes to the final stage unchanged, and only the stages
# from the ECO on are keyed on that choice
eco_flags = $(if $(SKIP_ECO),skip)
$(1)-eco: $(1)-mend
	$$(call run_stage,$(1),eco,mend,5_route_eco.done,$$(if $$(SKIP_ECO),\
	  cp $(call build_dir,$(1))/results/5_route_mended.odb $(call build_dir,$(1))/results/5_route.odb,\
	  $$(call orfs,$(1)) ECO_LOAD_DB=5_route_mended.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
	  touch $(call build_dir,$(1))/results/5_route_eco.done)

# With ECO_REROUTE=1 in the environment (as SKIP_ECO, so that only the final stage's key follows the choice),
# the final stage takes the buffering ECO's layout (runs P18 and P19): from the swapped routes, timing repair
# with buffers and hold delay cells on the legalized database; then every wire taken off and a fresh global
# route that routes the critical nets first; a second repair on those global routes, legalized with the other
# cells locked; and the flow's own detailed route, fill and threshold swaps again. A patch route beside the
# held wires met thousands of violations a net in this partition (runs P15 and P17), and a route from the
# kept guides three times those of a route from fresh ones (run P18).
$(1)-reroute: $(1)-eco
	$$(call run_stage,$(1),reroute,eco,5_route_rerouted.done,\
	  $$(call orfs,$(1)) ECO_LOAD_DB=5_route.odb ECO_SETUP_MARGIN=10 ECO_PLACE_ONLY=1 \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_buffer.tcl RUN_LOG_NAME_STEM=5_4_eco_buffer && \
	  $$(call orfs,$(1)) $$(eco_hold_settings) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_delay.tcl RUN_LOG_NAME_STEM=5_4_eco_hold && \
	  $$(call orfs,$(1)) $$(eco_fresh_settings) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_reroute_prep.tcl RUN_LOG_NAME_STEM=5_1_reroute_prep && \
	  cp $(call build_dir,$(1))/results/5_1_grt.odb $(call build_dir,$(1))/results/5_1_grt_fresh.odb && \
	  $$(call orfs,$(1)) ECO_LOAD_DB=5_1_grt_fresh.odb ECO_ESTIMATED=grt ECO_SETUP_MARGIN=20 ECO_PLACE_ONLY=1 \
	    ECO_BUFFER_OUT=5_1_grt.odb run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_buffer.tcl RUN_LOG_NAME_STEM=5_1_grt_repair && \
	  $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(call build_dir,$(1))/results/5_route.odb $(call build_dir,$(1))/results/5_route_rerouted.odb && \
	  $$(call orfs,$(1)) ECO_LOAD_DB=5_route_rerouted.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_rerouted && \
	  touch $(call build_dir,$(1))/results/5_route_rerouted.done)

final_before = $(if $(ECO_REROUTE),reroute,eco)
final_flags = $(if $(ECO_REROUTE),reroute)
$(1)-final: $(1)-$$(final_before)
	$$(call run_stage,$(1),final,$$(final_before),6_final.odb,$$(call orfs,$(1)) do-finish do-gds)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# partition views, one session a corner so that each view keeps its own corner's clock-to-output, written from
# the routed database and its extracted parasitics with the SDC's driving cells left out
views_inputs = flow/gfi_partition/config.mk flow/gfi_top/partition_views.tcl
.PHONY: gfi_partition-views
gfi_partition-views: gfi_partition-final
	$(call run_stage,gfi_partition,views,final,../views/gfi_partition_typical.lib,\
	  for corner in slow fast typical; do \
	    $(call orfs,gfi_partition) run RUN_SCRIPT=$(CURDIR)/flow/gfi_top/partition_views.tcl \
	      RUN_LOG_NAME_STEM=final_views_$$corner VIEW_CORNER=$$corner \
	      VIEW_DB=$(call build_dir,gfi_partition)/results/6_final.odb \
	      VIEW_SPEF=$(call build_dir,gfi_partition)/results/6_final.spef \
	      VIEW_DIR=$(call build_dir,gfi_partition)/views \
	      VIEW_SDC=$(CURDIR)/constraints/gfi_partition_func.sdc || exit 1; \
	  done)

# The top places each partition from its abstract.
gfi_top-synth: gfi_partition-views

# continuous integration: the partition through global placement, then its floorplan and scan check
ci_place_inputs = $(place_inputs)
.PHONY: ci-place
ci-place: gfi_partition-floorplan
	$(call run_stage,gfi_partition,ci_place,floorplan,3_3_place_gp.odb,$(call orfs,gfi_partition) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(MAKE) --no-print-directory check-floorplan

# floorplan and scan check on the placed partition
check_odb ?= $(call build_dir,gfi_partition)/results/3_3_place_gp.odb
.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	cd $(call build_dir,gfi_partition) && \
	  CHECK_DB=$(check_odb) FLOW_CONFIG=$(CURDIR)/flow/gfi_partition/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks the plan. The case moves one macro and turns another, and
# this target passes only when the check reports both.
check-floorplan-bad:
	cd $(call build_dir,gfi_partition) && \
	  ! CHECK_DB=$(check_odb) FLOW_CONFIG=$(CURDIR)/flow/gfi_partition/config.mk \
	    CHECK_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    openroad -no_init -exit $(CURDIR)/tests/cases/floorplan_bad/break.tcl > check_floorplan_bad.log 2>&1
	grep -q "macro .* not flush" $(call build_dir,gfi_partition)/check_floorplan_bad.log
	grep -q "pin edge of .* faces" $(call build_dir,gfi_partition)/check_floorplan_bad.log
	grep -q "pins of macro .* lie off the M4 tracks" $(call build_dir,gfi_partition)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the broken floorplan, as it must"

# outline from the first synthesis
.PHONY: size
size: gfi_partition-synth
	cd $(call build_dir,gfi_partition) && \
	  SYNTH_DB=results/1_synth.odb openroad -no_init -exit $(CURDIR)/flow/scripts/size_core.tcl
include flow/gfi_top/top.mk
include scripts/checks.mk

# top synthesis on the early partition views, for CI
.PHONY: gfi_top-ci-synth
gfi_top-ci-synth:
	$(MAKE) --no-print-directory gfi_partition-early-views
	$(call orfs,gfi_top) PARTITION_VIEWS=$(view_dir) ASAP7_USE_VT=LVT do-yosys-canonicalize do-yosys
	$(call orfs,gfi_top) PARTITION_VIEWS=$(view_dir) do-1_synth
	cp $(call build_dir,gfi_top)/results/1_2_yosys.v $(call build_dir,gfi_top)/results/1_synth.v

# every level from its sources to GDS, then the whole sign-off of each and the project's own checks; the
# top's sign-off needs the partition's views and GDS, so the partition goes first
.PHONY: signoff
signoff: gfi_partition-views gfi_top-final
	signoff run signoff/gfi_partition.toml
	signoff run signoff/gfi_top.toml
	$(MAKE) --no-print-directory checks

# the project's test command
.PHONY: ci model
ci:
	bash scripts/ci.sh

# protocol model check, outside CI
model:
	bash model/murphi/run.sh

# timing summary of one saved stage of a level: make report-stage LEVEL=gfi_partition STAGE=4_cts
LEVEL ?= gfi_partition
STAGE ?= 4_cts
.PHONY: report-stage
report-stage:
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_DB=$(call build_dir,$(LEVEL))/results/$(STAGE).odb REPORT_SDC=$(CURDIR)/constraints/$(LEVEL)_func.sdc

# layout picture of one saved stage: make picture LEVEL=gfi_partition STAGE=4_cts PICTURE=runs/pictures/x.png
PICTURE ?= $(call build_dir,$(LEVEL))/$(STAGE).png
picture_lefs = $(if $(filter gfi_top,$(LEVEL)),$(lastword $(wildcard $(call build_dir,gfi_partition)/views/gfi_partition.lef $(call build_dir,gfi_partition)/early_views/gfi_partition.lef)))
.PHONY: picture
picture:
	cd $(call build_dir,$(LEVEL)) && echo 'read_db results/$(STAGE).odb; write_def results/$(STAGE).def' | openroad -no_init -exit
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(call build_dir,$(LEVEL))/results/$(STAGE).def $(PICTURE) $(picture_lefs)
