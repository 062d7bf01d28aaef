# ---------------------------------------------------------------------------
# top_route_repair.tcl : timing repair on extracted wires after routing
# ---------------------------------------------------------------------------

# The request inputs' windows are narrow at the top (542 ps of outside
# delay, none for hold, and a clock 600 ps deep whose derates the port's
# reference register does not share), so setup and hold there are mended
# once more on extracted wires, with routes and extraction done again by
# the repair. The port delays keep the reference registers chosen on the
# tree before routing: read again on the routed tree, they moved hold by up
# to 7 ps, and the repair then undid its hold round, which cost 6.8 ns of
# total setup slack on the request inputs.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach corner {slow fast} {
  puts [format "top_route_repair: %-4s setup %8.1f ps, hold %8.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
