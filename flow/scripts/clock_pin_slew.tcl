# Clock-pin slew of the registers and SRAMs, summed up for a stage's log: the worst pin and the number of pins
# over the typical corner's limit of 60 ps. The flow loads the slow and fast corners only, so the figure is
# the slow corner's and reads above the typical one.
proc report_clock_pin_slew {} {
  set over 0
  set worst 0
  set worst_pin ""
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 60} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 160 [format "clock pin slew at the slow corner: worst %.1f ps at %s; %d of %d pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}
