# ---------------------------------------------------------------------------
# pdn_check.tcl : vias clear of the SRAM pins, then every supply shape and
#                 macro pin on the grid
# ---------------------------------------------------------------------------

# ===========================================================================
# Vias by an SRAM's pin edge
# ===========================================================================

# The M5 straps cross the SRAMs and take their M4 supply stripes by vias.
# A strap that falls within 60 nm of the pin edge puts the via's
# M4 pad 36 nm from the wire that leaves a signal pin there, under the 40 nm
# of M4.S.2, and the router does not see it. Such vias are removed: the
# stripes keep the vias of the macro's other straps.
set pin_clearance [expr { round(0.060 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
set block [ord::get_db_block]
set trimmed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin_boxes {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box xMax]]
  }
  if { [llength $pin_boxes] == 0 } {
    continue
  }
  set pin_x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 0 }]]
  set pin_x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 1 }]]
  set outline [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        if { [[$via getBottomLayer] getName] ne "M4" } {
          continue
        }
        if { [$sbox yMax] < [$outline yMin] || [$sbox yMin] > [$outline yMax] } {
          continue
        }
        set gap [expr { max([$sbox xMin] - $pin_x1, $pin_x0 - [$sbox xMax]) }]
        if { $gap < $pin_clearance } {
          odb::dbSBox_destroy $sbox
          incr trimmed
        }
      }
    }
  }
}
puts "pdn_check: $trimmed M4 to M5 vias removed by SRAM pin edges"

# ===========================================================================
# Connectivity
# ===========================================================================

# Rows hold only taps at this stage, so every macro pin, tap and rail must
# already join the straps.
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    error "pdn_check: $net is not connected"
  }
}
