# ---------------------------------------------------------------------------
# top_pre_cts.tcl : clock wire estimate, and the partitions off the tree
# ---------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The top's tree is routed on
# M6 and M7 (MIN_CLK_ROUTING_LAYER), which have 12 to 13; M5 has 19.
set_wire_rc -clock -layer M6

# The west ports' window between setup at SS and hold at FF is set by the
# 5% derates acting on the clock latency at the top's registers (design
# review, finding S2). On one tree with the partitions' clock pins, the
# top's registers were balanced to the partitions' insertion delay, about
# 500 ps at SS. The partitions' clock pins therefore leave the net before
# the tree is built, so that the tree reaches the top's registers alone;
# top_cts_repair.tcl hangs them on a trunk of their own from the clock port
# after it. Each pin and its net are kept for that.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "top_pre_cts: [$inst getName] has no clock pin on a net"
  }
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if { [llength $::partition_clock_pins] != 5 } {
  error "top_pre_cts: [llength $::partition_clock_pins] partition clock pins, not 5"
}
puts "top_pre_cts: [llength $::partition_clock_pins] partition clock pins off the tree"

# The west request registers get a tree of their own too, whose root
# top_cts_repair.tcl delays until they stand TOP_WEST_EARLY ps ahead of the
# top's mean latency at SS: each ps that they stand ahead widens the west
# ports' window by about 0.4 ps (run 016), within the clock check's limit on
# port registers' spread about the mean.
set ::west_clock_registers {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match u_request* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
    lappend ::west_clock_registers [$inst getName]
  }
}
foreach name $::west_clock_registers {
  [[[ord::get_db_block] findInst $name] findITerm CLK] disconnect
}
if { [llength $::west_clock_registers] < 500 } {
  error "top_pre_cts: [llength $::west_clock_registers] west request registers on the clock net, fewer than 500"
}
puts "top_pre_cts: [llength $::west_clock_registers] west request registers off the tree"
