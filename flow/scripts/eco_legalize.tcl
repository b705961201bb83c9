# Shared by the ECO scripts: legalize only the given cells (new or resized), with every other placed cell
# locked where it was routed, then check the placement.
proc legalize_changed {block changed} {
  set free [dict create]
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Shared by the ECO scripts that insert cells by name: the cells whose names match the pattern (insert_buffer
# appends a number to the names that it is given) are legalized as above, their nets lose any old wires, the
# incremental global route that the script started ends, and the parasitics are estimated from placement,
# with the extraction from before the ECO for the nets that kept their wires. Returns the cells.
proc legalize_inserted {block pattern} {
  set added {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend added $inst
    }
  }
  legalize_changed $block $added
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_pre_eco.spef
  }
  return $added
}
