# ---------------------------------------------------------------------------
# scan_swap.tcl : replace every register by its scan flop
# ---------------------------------------------------------------------------

# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# clock, data and inverted output. The twin's scan enable goes to scan_en;
# its scan input stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "scan_swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr left
  }
}
puts "scan_swap: $swapped registers now scan flops, $left plain flops left"
if { $left > 0 } {
  error "scan_swap: $left registers have no scan twin"
}
