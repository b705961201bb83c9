# ASAP7 has no scan twin of the D flop that synthesis maps to, so each DFFHQN is replaced by the SDFH of the
# same size and threshold, which has only QN as well. Chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 110 "port $name not found"
  }
  return [$bterm getNet]
}
set scan_enable [port_net $block scan_enable]

# flop swap
# SCAN_KEEP names flops that stay plain: they already stand in a chain's path as functional registers.
set keep_pattern [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : ""}]
set swapped 0
set plain 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$keep_pattern ne "" && [string match $keep_pattern [$inst getName]]} {
    incr plain
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> size flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 111 "replaced $swapped flops by scan flops"
if {$keep_pattern ne ""} {
  utl::info FLW 114 "$plain flops matching $keep_pattern kept plain"
}
foreach flop $kept {
  utl::warn FLW 112 "flop without scan twin left out of the chains: $flop"
}

# clock gate test enable
# A gate whose test enable is tied off or open gets scan_enable, so that shift clocks every register.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tied 1
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { set tied 0 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
utl::info FLW 113 "connected the test enable of $gates clock gates to scan_enable"
