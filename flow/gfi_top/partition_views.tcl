# One corner a session: with several corners loaded, every model gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The model must not carry the driving cell of the clock port in every arc, so the partition's SDC is
# read with set_driving_cell disabled. It is read in functional mode, with scan enable held low.
unset -nocomplain ::env(FLOW_SCAN_FREE)
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

# parasitics and clocks
# A routed partition is timed from its extracted parasitics, an earlier one from placement estimates. A
# partition with a built tree is timed with its propagated clock, so its latency enters the model.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
regexp {(\d)_[^/]*\.odb$} $::env(VIEW_DB) -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name gfi_partition_$corner -cell_name gfi_partition \
  $::env(VIEW_DIR)/gfi_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/gfi_partition.lef
}
