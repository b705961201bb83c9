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
top_scan_netlist ?= $(top_results)/6_final.v

CHECKS = scan_shift reset_unknowns
.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))
checks: $(CHECKS)
checks-bad: $(addsuffix -bad,$(CHECKS))

# scan shift through every chain
.PHONY: scan_shift-gfi_partition scan_shift-gfi_top
scan_shift: scan_shift-gfi_partition scan_shift-gfi_top
scan_shift-gfi_partition:
	bash scripts/scan_shift.sh gfi_partition $(check_out)/scan_shift/gfi_partition $(partition_scan_db)
scan_shift-gfi_top:
	bash scripts/scan_shift.sh gfi_top $(check_out)/scan_shift/gfi_top $(top_scan_netlist) $(partition_scan_db)

scan_shift-bad:
	mkdir -p $(check_out)/scan_shift_bad
	CHECK_DB=$(partition_scan_db) BAD_NETLIST=$(check_out)/scan_shift_bad/gfi_partition.v \
	  openroad -no_init -exit -threads 1 tests/cases/scan_shift_bad/break.tcl > $(check_out)/scan_shift_bad/break.log 2>&1
	! bash scripts/scan_shift.sh gfi_partition $(check_out)/scan_shift_bad \
	  $(check_out)/scan_shift_bad/gfi_partition.v > $(check_out)/scan_shift_bad.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(check_out)/scan_shift_bad.log
	grep -q "bits wrong" $(check_out)/scan_shift_bad.log
	@echo "scan_shift-bad: the shift failed behind the closed clock gate, as it must"

# four-state reset simulation
reset_unknowns:
	bash scripts/reset_unknowns.sh gfi_partition $(check_out)/reset_unknowns
	bash scripts/reset_unknowns.sh gfi_top $(check_out)/reset_unknowns

reset_unknowns-bad:
	rm -rf $(check_out)/reset_unknowns_bad
	mkdir -p $(check_out)/reset_unknowns_bad
	cp -r rtl $(check_out)/reset_unknowns_bad/rtl
	sed -i -f tests/cases/reset_unknowns_bad/partition_ctrl.sed $(check_out)/reset_unknowns_bad/rtl/partition_ctrl.v
	! cmp -s rtl/partition_ctrl.v $(check_out)/reset_unknowns_bad/rtl/partition_ctrl.v
	! bash scripts/reset_unknowns.sh gfi_partition $(check_out)/reset_unknowns_bad \
	  $(check_out)/reset_unknowns_bad/rtl > $(check_out)/reset_unknowns_bad.log 2>&1
	grep -q "^seq_group_done is x from" $(check_out)/reset_unknowns_bad.log
	grep -q "^RESET UNKNOWNS FAIL" $(check_out)/reset_unknowns_bad.log
	@echo "reset_unknowns-bad: the reset simulation found the uncleared done flag, as it must"
