# early partition abstract
# Before the partition is routed, the top is developed on a LEF and one Liberty model a corner written
# from the partition's newest placed database, each corner in its own session.
view_stage ?= $(lastword $(wildcard $(foreach stage,3_3_place_gp 3_place 4_cts,$(call build_dir,gfi_partition)/results/$(stage).odb)))
view_dir ?= $(call build_dir,gfi_partition)/early_views
.PHONY: gfi_partition-early-views
gfi_partition-early-views:
	@test -n "$(view_stage)" || { echo "gfi_partition-early-views: no placed partition database"; exit 1; }
	for corner in slow fast typical; do \
	  $(call orfs,gfi_partition) run RUN_SCRIPT=$(CURDIR)/flow/gfi_top/partition_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DB=$(view_stage) VIEW_DIR=$(view_dir) \
	    VIEW_SDC=$(CURDIR)/constraints/gfi_partition_func.sdc || exit 1; \
	done

# partition views
# The top reads the partition views named by PARTITION_VIEWS, the released ones by default. The outline and
# pins of the LEF fix the floorplan and placement, and the clock latency in the Liberty models fixes the
# tree, so the LEF keys synthesis and the models key the clock-tree stage.
PARTITION_VIEWS ?= $(call build_dir,gfi_partition)/views
export PARTITION_VIEWS
synth_inputs += $(if $(filter gfi_top,$(1)),$(wildcard $(PARTITION_VIEWS)/gfi_partition.lef))
cts_inputs += $(if $(filter gfi_top,$(1)),$(wildcard $(PARTITION_VIEWS)/gfi_partition_*.lib))

# The top's own hooks key the stages that read them.
top_stage_scripts = $(wildcard $(foreach script,$(1),flow/gfi_top/$(script).tcl))
floorplan_inputs += $(if $(filter gfi_top,$(1)),$(call top_stage_scripts,partitions pins pdn))
place_inputs += $(if $(filter gfi_top,$(1)),$(call top_stage_scripts,place_post_global))
cts_inputs += $(if $(filter gfi_top,$(1)),$(call top_stage_scripts,clock_tree clock_balance cts_post shift_hold) \
  constraints/gfi_top_shift.sdc)
# After the tree stage the top's shift-mode hold is repaired in a session of its own (shift_hold.tcl).
cts_after = $(if $(filter gfi_top,$(1)),&& $(call orfs,gfi_top) run RUN_SCRIPT=$(CURDIR)/flow/gfi_top/shift_hold.tcl \
  RUN_LOG_NAME_STEM=4_2_shift_hold)
final_inputs += $(if $(filter gfi_top,$(1)),$(call top_stage_scripts,layer_rc))

# top through global placement
ci_top_place_inputs = $(place_inputs)
.PHONY: gfi_top-gp
gfi_top-gp: gfi_top-floorplan
	$(call run_stage,gfi_top,ci_top_place,floorplan,3_3_place_gp.odb,$(call orfs,gfi_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# top floorplan check, and its failure on a broken floorplan
top_check_odb ?= $(call build_dir,gfi_top)/results/3_3_place_gp.odb
.PHONY: check-top-floorplan check-top-floorplan-bad
check-top-floorplan:
	cd $(call build_dir,gfi_top) && \
	  CHECK_DB=$(top_check_odb) FLOW_CONFIG=$(CURDIR)/flow/gfi_top/config.mk \
	  openroad -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/check_top_floorplan.tcl

check-top-floorplan-bad:
	cd $(call build_dir,gfi_top) && \
	  ! CHECK_DB=$(top_check_odb) FLOW_CONFIG=$(CURDIR)/flow/gfi_top/config.mk \
	    CHECK_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl \
	    openroad -no_init -exit $(CURDIR)/tests/cases/top_floorplan_bad/break.tcl > check_top_floorplan_bad.log 2>&1
	grep -q "u_partition_6 is R0" $(call build_dir,gfi_top)/check_top_floorplan_bad.log
	grep -q "channel .* wide" $(call build_dir,gfi_top)/check_top_floorplan_bad.log
	grep -q "pin ahb_hsel on the east" $(call build_dir,gfi_top)/check_top_floorplan_bad.log
	grep -q "is on no chain" $(call build_dir,gfi_top)/check_top_floorplan_bad.log
	@echo "check-top-floorplan-bad: the check failed on the broken floorplan, as it must"
