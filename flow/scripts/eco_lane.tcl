# ---------------------------------------------------------------------------
# eco_lane.tcl : B0 change 1, router-only mask for aliased groups
# ---------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_spares.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ===========================================================================
# Site
# ===========================================================================

# The group mask enable and the aliased bit are registered side by side in
# the merge stage. The flops' QN outputs carry both inverted, and the enable
# reaches the 64 mask gates through a buffer tree.
set use_flop   [eco_inst {u_merge.use_group$_DFF_P_}]
set alias_flop [eco_inst {u_merge.merge_aliased$_DFF_P_}]
set use_n      [eco_pin_net $use_flop QN]
set alias_n    [eco_pin_net $alias_flop QN]
set loads      [eco_function_loads $use_n]
if { [llength $loads] == 0 } {
  error "eco_lane: u_merge.use_group drives no function load"
}

set points [list [eco_centre $use_flop] [eco_centre $alias_flop]]
foreach iterm $loads {
  lappend points [eco_centre [$iterm getInst]]
}
set site_x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
set site_y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
puts [format "eco_lane: site at (%.1f, %.1f) um, %d function loads of %s" $site_x $site_y \
  [llength $loads] [$use_n getName]]

# ===========================================================================
# Change 1
# ===========================================================================

# take_group = use_group & ~merge_aliased; the loads keep their inverted
# polarity: ~take_group = NAND2(use_group, ~merge_aliased)
set use_group    [eco_gate 1 INV   eco_b0_use_group    [list $use_n] $site_x $site_y]
set take_group_n [eco_gate 1 NAND2 eco_b0_take_group_n [list $use_group $alias_n] $site_x $site_y]

# A buffer that the loads share with a scan-in pin would put the changed
# gate into the chain, so such pins go back onto the flop's output, or onto
# the INV's for an odd number of inversions.
set scan_pins {}
foreach iterm $loads {
  lappend scan_pins {*}[eco_scan_pins_behind $iterm]
}
eco_move_loads $loads $take_group_n
foreach entry $scan_pins {
  lassign $entry pin parity
  eco_connect $pin [expr { $parity ? $use_group : $use_n }]
  puts "eco_lane: [[$pin getInst] getName]/SI kept on the chain, [expr { $parity ? {inverted} : {as before} }]"
}

eco_print_record 1
eco_route $::env(ECO_DRC_REPORT)

# ===========================================================================
# Result
# ===========================================================================

write_db $::env(ECO_ODB)
