# Route an ECO's patch while every other wire is held: the way 'signoff help closing' gives for an ECO on a
# routed block. In a scratch session read from the DEF, each net that keeps its wires becomes a special net
# whose shapes are special wires, so the detailed router treats them as fixed and routes only the patch's nets
# (those listed in PATCH_NETS, which have no wires). The routed DEF is then spliced into the patched DEF by
# eco_patch_splice.py. Inputs: PATCH_DEF, PATCH_NETS, PATCH_GUIDES (global-route guides of the patch's nets
# from the main session), PATCH_OUT_DEF.
source $::env(PROJECT_ROOT)/flow/scripts/eco_patch_lefs.tcl
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]

set fh [open $::env(PATCH_NETS)]
set patch [dict create]
foreach name [split [read $fh] "\n"] {
  if {$name ne ""} {
    dict set patch $name 1
  }
}
close $fh

# union of a via's own boxes, to find its origin from the placed shape
proc via_origin {via shape} {
  set x1 {}
  foreach box [$via getBoxes] {
    if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
    if {![info exists y1] || [$box yMin] < $y1} { set y1 [$box yMin] }
  }
  return [list [expr {[$shape xMin] - $x1}] [expr {[$shape yMin] - $y1}]]
}

set held 0
set shapes 0
set missing 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $patch [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set patch [$net getName] 2
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [via_origin $via $shape] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
dict for {name state} $patch {
  if {$state != 2} {
    incr missing
    utl::warn FLW 331 "patch net $name is not in the DEF"
  }
}
utl::info FLW 330 "$held nets held as special wires ($shapes shapes); [dict size $patch] patch nets, $missing missing"
if {$missing} {
  utl::error FLW 332 "patch nets missing from the DEF"
}

if {[info exists ::env(PATCH_GUIDES)] && $::env(PATCH_GUIDES) ne ""} {
  read_guides $::env(PATCH_GUIDES)
} else {
  global_route -verbose
}

source $::env(PROJECT_ROOT)/flow/scripts/eco_route_args.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_patch_drc.rpt -verbose 1 {*}$route_args
# Antenna diodes would be new cells, which the splice does not carry, so the patch's nets are only checked.
check_antennas -report_file $::env(REPORTS_DIR)/5_5_patch_antennas.log
write_def $::env(PATCH_OUT_DEF)
