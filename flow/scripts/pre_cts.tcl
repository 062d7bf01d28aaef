# ---------------------------------------------------------------------------
# pre_cts.tcl : clock wire estimate and SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock wires
# ===========================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, and M5 has 19.
set_wire_rc -clock -layer M5

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here, and
# cts_repair.tcl hangs each on the nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "pre_cts: [$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins off the tree"
