# After the repair on global routes: the clock-pin slew on the global routes' parasitics, to judge a clock
# tree before detailed routing.
source [file join [file dirname [info script]] clock_pin_slew.tcl]
report_clock_pin_slew
