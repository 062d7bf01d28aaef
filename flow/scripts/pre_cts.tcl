# ---------------------------------------------------------------------------
# pre_cts.tcl : clock wire estimate and SRAM clock gates off the tree
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock wires
# ===========================================================================

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, and M5 has 19.
set_wire_rc -clock -layer M5

# ===========================================================================
# SRAM clock gates
# ===========================================================================

# Each SRAM is clocked through a clock gate of its own. The tree builder
# would give the gates a tree of their own, clocked well ahead of the
# registers, or add a level to every other branch to balance them. The
# gates' clock pins leave the clock net here, and cts_repair.tcl taps each
# gate one gate delay ahead of its SRAM's pin, on the net ahead of the
# nearest leaf of the register tree, so that the tree is built as if the
# SRAMs were not there.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "pre_cts: [$inst getName] has no clock pin on a net"
  }
  set gate ""
  foreach driver [[$iterm getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      set gate [$driver getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "pre_cts: [$inst getName] is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  if { [$gate_clock getNet] eq "NULL" } {
    error "pre_cts: [$gate getName] has no clock on its clock pin"
  }
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "pre_cts: [llength $::sram_clock_gates] SRAM clock gates off the tree"
