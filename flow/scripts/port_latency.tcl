# ---------------------------------------------------------------------------
# port_latency.tcl : clock latency of a partition's port registers
# ---------------------------------------------------------------------------

# Writes, for one corner, the clock latency of every register that a port
# reaches or that drives a port, after the clock tree: midway between the
# early and late arrival at its clock pin, as the port budgets count it.
# scripts/port_latency.py compares two such tables. One corner a session,
# since several corners in one session mix their latencies.
#
# Environment: LIBS (one corner's Liberty), CORNER, ODB, SDC, PLATFORM_DIR,
# TABLE (the CSV written).

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ===========================================================================
# Port registers
# ===========================================================================

# Clock, reset and scan ports are not data ports of the budgets.
proc data_port { name } {
  return [expr { ![regexp {^(clk|axi_clk|rst_n|axi_rst_n|scan_en|scan_in|scan_out)(\[|$)} $name] }]
}

proc port_base { name } {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc sequential { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# The registers that a net reaches forward, or that drive it backward,
# through combinational cells.
proc registers_through { start forward } {
  set found {}
  set seen [dict create]
  set nets [list $start]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [sequential $inst] } {
        lappend found [string map {\\ {}} [$inst getName]]
        continue
      }
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"
             && [[$other getNet] getSigType] eq "SIGNAL" } {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set ports_of [dict create]
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if { ![data_port $name] || [$port getNet] eq "NULL" } {
    continue
  }
  set base [port_base $name]
  foreach inst [registers_through [$port getNet] [expr { [$port getIoType] eq "INPUT" }]] {
    if { ![dict exists $ports_of $inst] || $base ni [dict get $ports_of $inst] } {
      dict lappend ports_of $inst $base
    }
  }
}

# ===========================================================================
# Latencies
# ===========================================================================

# The sign-off constraints' own measure of the tree (sdc.tcl, which the
# partition's SDC sources): each register's latency at the corner loaded.
set sinks [::clock_arrival::sinks clk]
if { [dict size $sinks] != 1 } {
  error "port_latency: expected one corner, found [dict size $sinks]"
}
set latency [dict create]
dict for {pin time} [lindex [dict values $sinks] 0] {
  dict set latency [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $time
}

set table [open $::env(TABLE) w]
puts $table "corner,register,ports,latency_ps"
set count 0
foreach inst [lsort [dict keys $ports_of]] {
  if { ![dict exists $latency $inst] } {
    # A port's fan-in or fan-out can end at a clock gate's enable or a
    # macro's pin; only the tree's registers have a latency of their own.
    continue
  }
  puts $table [format "%s,%s,%s,%.2f" $::env(CORNER) $inst [join [lsort [dict get $ports_of $inst]] +] \
    [dict get $latency $inst]]
  incr count
}
close $table
if { $count == 0 } {
  error "port_latency: no port register has a latency"
}
puts "port_latency: $count port registers at $::env(CORNER)"
