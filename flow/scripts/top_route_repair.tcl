# ---------------------------------------------------------------------------
# top_route_repair.tcl : timing repair on extracted wires after routing
# ---------------------------------------------------------------------------

# The request inputs' windows are narrow at the top (542 ps of outside
# delay, none for hold, and a clock about 600 ps deep whose derates the
# port's reference register does not share), so setup and hold there are
# mended once more on extracted wires, with routes and extraction done
# again by the repair. The first round keeps the reference registers chosen on the
# tree before routing, so that hold and setup are first shared out where
# the placement put them. Setup repair takes out no buffer here: it once
# took the input buffer of a request port, which sign-off wants at every
# port that switches.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin 5 -repair_args {-skip_buffer_removal} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach corner {slow fast} {
  puts [format "top_route_repair: %-4s setup %8.1f ps, hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Sign-off chooses the reference registers on the extracted layout, and
# they then stood a few ps from the first round's: a run ended 1.7 ps short
# of setup and 4.5 ps of hold on request inputs whose other check had 9 to
# 34 ps in hand. The second round reads the constraints again on extracted
# wires, which sets the references as sign-off does, and mends what is left
# with a little in hand.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 3 -hold_margin 3 -repair_args {-skip_buffer_removal} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach corner {slow fast} {
  puts [format "top_route_repair: %-4s setup %8.1f ps, hold %8.1f ps, references on extracted wires" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ===========================================================================
# Last request input ends
# ===========================================================================

source [file dirname [info script]]/top_route_eco.tcl

# ===========================================================================
# Spares
# ===========================================================================

# B0 change 2's neighbour cluster goes into the free row space of the routed
# top, and only its tie net is routed.
source [file dirname [info script]]/spare_neighbour.tcl
