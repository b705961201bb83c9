# The project's own checks. Each reads the flow results under CHECK_ROOT (the build folder by default) and
# writes under build/checks. Every check has a -bad target that passes only when the check fails on a broken
# input for the reason it was broken.
CHECK_ROOT ?= $(BUILD_ROOT)
CHECK_THREADS ?= 2
export CHECK_THREADS
check_out = $(BUILD_ROOT)/checks
partition_results = $(CHECK_ROOT)/gfi_partition/$(REVISION)/results
top_results = $(CHECK_ROOT)/gfi_top/$(REVISION)/results

# Until the partition is final, its netlist is written from the placed database, whose chains are stitched.
partition_scan_db ?= $(firstword $(wildcard $(partition_results)/6_final.odb) $(partition_results)/3_3_place_gp.odb)
partition_scan_netlist ?= $(firstword $(wildcard $(partition_results)/6_final.v) $(partition_scan_db))
top_scan_netlist ?= $(top_results)/6_final.v

# a copy of the RTL in folder $(1) with sed script $(2) applied to file $(3), which must change it
define broken_rtl
rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i -f $(2) $(1)/rtl/$(3)
	! cmp -s rtl/$(3) $(1)/rtl/$(3)
endef

CHECKS = bench_lanes scan_shift reset_unknowns flat_timing insertion_skew utilization slvt_share halo_round_trip eco_room drc_line_ends
.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))
checks: $(CHECKS)
checks-bad: $(addsuffix -bad,$(CHECKS))

# scan shift through every chain
.PHONY: scan_shift-gfi_partition scan_shift-gfi_top
scan_shift: scan_shift-gfi_partition scan_shift-gfi_top
scan_shift-gfi_partition:
	bash scripts/scan_shift.sh gfi_partition $(check_out)/scan_shift/gfi_partition $(partition_scan_netlist)
scan_shift-gfi_top:
	bash scripts/scan_shift.sh gfi_top $(check_out)/scan_shift/gfi_top $(top_scan_netlist) $(partition_scan_netlist)

# One clock gate held shut in shift must break the chains through its flops.
scan_shift-bad:
	mkdir -p $(check_out)/scan_shift_bad
	CHECK_DB=$(partition_scan_db) BAD_NETLIST=$(check_out)/scan_shift_bad/gfi_partition.v \
	  openroad -no_init -exit -threads 1 tests/cases/scan_shift_bad/break.tcl > $(check_out)/scan_shift_bad/break.log 2>&1
	! bash scripts/scan_shift.sh gfi_partition $(check_out)/scan_shift_bad \
	  $(check_out)/scan_shift_bad/gfi_partition.v > $(check_out)/scan_shift_bad.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(check_out)/scan_shift_bad.log
	grep -q "bits wrong" $(check_out)/scan_shift_bad.log
	@echo "scan_shift-bad: the shift failed behind the closed clock gate, as it must"

# the partition bench at two lanes, which the sign-off's bench (at the design's default of one lane) cannot run
bench_lanes:
	bash scripts/bench_lanes.sh $(check_out)/bench_lanes

# A matrix element that takes the wrong lane's accumulator must fail the two-lane bench at the stream output.
bench_lanes-bad:
	$(call broken_rtl,$(check_out)/bench_lanes_bad,tests/cases/bench_lanes_bad/matrix_regs.sed,matrix_regs.v)
	! bash scripts/bench_lanes.sh $(check_out)/bench_lanes_bad/run $(check_out)/bench_lanes_bad/rtl \
	  > $(check_out)/bench_lanes_bad.log 2>&1
	grep -q "^FAIL: +test=workload (exit [0-9]*): BENCH FAIL: sweep 0 group 0 out beat" $(check_out)/bench_lanes_bad.log
	grep -q "^BENCH LANES FAIL: [0-9]* of [0-9]* runs failed at LANES = 2" $(check_out)/bench_lanes_bad.log
	@echo "bench_lanes-bad: the two-lane bench failed on the wrong lane's accumulator, as it must"

# four-state reset simulation
reset_unknowns:
	bash scripts/reset_unknowns.sh gfi_partition $(check_out)/reset_unknowns
	bash scripts/reset_unknowns.sh gfi_top $(check_out)/reset_unknowns

# The done flag of a group left out of the reset must show as an unknown seq_group_done.
reset_unknowns-bad:
	$(call broken_rtl,$(check_out)/reset_unknowns_bad,tests/cases/reset_unknowns_bad/partition_ctrl.sed,partition_ctrl.v)
	! bash scripts/reset_unknowns.sh gfi_partition $(check_out)/reset_unknowns_bad \
	  $(check_out)/reset_unknowns_bad/rtl > $(check_out)/reset_unknowns_bad.log 2>&1
	grep -q "^seq_group_done is x from" $(check_out)/reset_unknowns_bad.log
	grep -q "^RESET UNKNOWNS FAIL" $(check_out)/reset_unknowns_bad.log
	@echo "reset_unknowns-bad: the reset simulation found the uncleared done flag, as it must"

# flat timing across the hierarchy, every corner and mode, and the clock insertion and skew of that run
flat_inputs ?= $(top_results)/6_final.v $(top_results)/6_final.spef \
  $(partition_results)/6_final.v $(partition_results)/6_final.spef
flat_timing:
	bash scripts/flat_timing.sh $(check_out)/flat_timing $(flat_inputs)

# A load of 2 pF on the wire from partition 3's stream_out_valid pin must show as the worst path across a
# partition edge at the slow corner.
flat_timing-bad:
	mkdir -p $(check_out)
	! FLAT_RUNS=slow_func FLAT_EXTRA=$(CURDIR)/tests/cases/flat_timing_bad/crossing_load.tcl \
	  bash scripts/flat_timing.sh $(check_out)/flat_timing_bad $(flat_inputs) > $(check_out)/flat_timing_bad.log 2>&1
	grep -A1 "worst setup paths across a partition edge, slow func" $(check_out)/flat_timing_bad.log | tail -n 1 | \
	  grep -q "^  -[0-9.]* ps .*across u_partition_3/stream_out_valid"
	@echo "flat_timing-bad: the loaded partition edge failed setup, as it must"

insertion_skew:
	python3 scripts/insertion_skew.py $(check_out)/flat_timing

# Partition 5's sinks arrive 130 ps late at the slow corner, past both the insertion and the skew limit.
insertion_skew-bad:
	mkdir -p $(check_out)
	! python3 scripts/insertion_skew.py tests/cases/insertion_skew_bad > $(check_out)/insertion_skew_bad.log 2>&1
	grep -q "FAIL: slow: insertion 611.0 ps at u_partition_5/" $(check_out)/insertion_skew_bad.log
	grep -q "FAIL: slow: skew across the partitions 148.5 ps" $(check_out)/insertion_skew_bad.log
	@echo "insertion_skew-bad: the late partition failed insertion and skew, as it must"

# standard-cell utilization of the partition and the SLVT share of each level
utilization_db ?= $(partition_results)/6_final.odb
slvt_dbs ?= $(partition_results)/6_final.odb $(top_results)/6_final.odb
utilization:
	CHECK_DB=$(utilization_db) openroad -no_init -exit -threads 1 scripts/utilization.tcl

# one standard cell moved onto a macro
utilization-bad:
	mkdir -p $(check_out)
	! CHECK_DB=$(utilization_db) CHECK_SCRIPT=$(CURDIR)/scripts/utilization.tcl \
	  openroad -no_init -exit -threads 1 tests/cases/utilization_bad/break.tcl > $(check_out)/utilization_bad.log 2>&1
	grep -q "lies outside the free core area" $(check_out)/utilization_bad.log
	grep -q "FAIL: 1 standard cells lie on macros" $(check_out)/utilization_bad.log
	@echo "utilization-bad: the cell on a macro voided the figure, as it must"

slvt_share:
	@mkdir -p $(check_out); \
	failed=0; \
	for db in $(slvt_dbs); do \
	  CHECK_DB=$$db openroad -no_init -exit -threads 1 scripts/slvt_share.tcl > $(check_out)/slvt_share.log 2>&1 || failed=1; \
	  grep "^slvt_share" $(check_out)/slvt_share.log || { echo "slvt_share: FAIL: no result for $$db"; failed=1; }; \
	done; \
	exit $$failed

# every third LVT cell swapped for its SLVT twin
slvt_share-bad:
	mkdir -p $(check_out)
	! CHECK_DB=$(firstword $(slvt_dbs)) CHECK_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl \
	  openroad -no_init -exit -threads 1 tests/cases/slvt_share_bad/break.tcl > $(check_out)/slvt_share_bad.log 2>&1
	grep -q "FAIL: gfi_partition: SLVT is 3[0-9].[0-9]% of the standard cells" $(check_out)/slvt_share_bad.log
	@echo "slvt_share-bad: the partition with a third of its cells in SLVT failed, as it must"

# halo round trip without contention, from the top bench's workload with the monitor bound in
halo_round_trip:
	bash scripts/halo_round_trip.sh $(check_out)/halo_round_trip

# a bench log whose round trip without contention ends in cycle 12
halo_round_trip-bad:
	mkdir -p $(check_out)
	! bash scripts/halo_round_trip.sh $(check_out)/halo_round_trip_bad \
	  tests/cases/halo_round_trip_bad/gfi_top_tb.log > $(check_out)/halo_round_trip_bad.log 2>&1
	grep -q "FAIL: word 1 reached the client in cycle 12 without contention, budget 11" \
	  $(check_out)/halo_round_trip_bad.log
	@echo "halo_round_trip-bad: the slow round trip failed, as it must"

# the floorplan check on the final partition, where the ECO regions must still be held
eco_room_db ?= $(partition_results)/6_final.odb
.PHONY: eco_room eco_room-bad
eco_room:
	mkdir -p $(check_out)
	CHECK_DB=$(eco_room_db) CHECK_STAGE=final FLOW_CONFIG=$(CURDIR)/flow/gfi_partition/config.mk \
	  openroad -no_init -exit -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

eco_room-bad:
	mkdir -p $(check_out)
	! CHECK_DB=$(eco_room_db) CHECK_STAGE=final FLOW_CONFIG=$(CURDIR)/flow/gfi_partition/config.mk \
	  CHECK_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  openroad -no_init -exit -threads 1 tests/cases/eco_room_bad/fill.tcl > $(check_out)/eco_room_bad.log 2>&1
	grep -q "FAIL: ECO region .* full, held at 40%" $(check_out)/eco_room_bad.log
	@echo "eco_room-bad: the check failed on the filled ECO region, as it must"

# spacing along the track at line ends and corners on M4 to M7 over the whole GDS of each level, which the
# sign-off's DRC (the flow's deck on some windows of a large die) does not measure
.PHONY: drc_line_ends drc_line_ends-bad
drc_line_ends:
	@failed=0; \
	bash scripts/drc_line_ends.sh $(check_out)/drc_line_ends/gfi_partition $(partition_results)/6_final.gds gfi_partition || failed=1; \
	bash scripts/drc_line_ends.sh $(check_out)/drc_line_ends/gfi_top $(top_results)/6_final.gds gfi_top || failed=1; \
	exit $$failed

# eleven pairs of line ends on M4 to M7 that break the rules, and eleven that they must pass
# (tests/cases/drc_line_ends_bad)
drc_line_ends-bad:
	mkdir -p $(check_out)/drc_line_ends_bad
	klayout -b -r tests/cases/drc_line_ends_bad/make_case.py -rd out=$(check_out)/drc_line_ends_bad/case.gds
	! bash scripts/drc_line_ends.sh $(check_out)/drc_line_ends_bad/run $(check_out)/drc_line_ends_bad/case.gds \
	  > $(check_out)/drc_line_ends_bad.log 2>&1
	grep -q "^LINE ENDS FAIL: 11 markers at line ends and corners (4 of M4.S.2, 1 of M4.S.3, 1 of M5.S.2, 1 of M5.S.3, 1 of M6.S.2, 1 of M6.S.3, 1 of M7.S.2, 1 of M7.S.3)" \
	  $(check_out)/drc_line_ends_bad.log
	for place in "M4.S.2: 30 nm gap at (0.500, 0.000)" "M4.S.2: 20 nm gap at (0.500, 2.000)" \
	  "M4.S.2: 30 nm gap at (0.500, 4.000)" "M4.S.2: 30 nm gap at (0.500, 6.000)" "M4.S.3: 20 nm gap at (0.500, 8.0" \
	  "M5.S.2: 20 nm gap at (10.000, 0.500)" "M5.S.3: 20 nm gap at (12.000, 0.500)" \
	  "M6.S.2: 20 nm gap at (20.500, 0.000)" "M6.S.3: 20 nm gap at (20.500, 2.0" \
	  "M7.S.2: 20 nm gap at (30.000, 0.500)" "M7.S.3: 20 nm gap at (32.0"; do \
	  grep -qF "$$place" $(check_out)/drc_line_ends_bad.log || exit 1; done
	@echo "drc_line_ends-bad: the check found the eleven close line ends on M4 to M7 and passed the others, as it must"
