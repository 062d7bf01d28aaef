# ---------------------------------------------------------------------------
# top_pre_cts.tcl : clock wire estimate of the top's tree
# ---------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The top's tree is routed on
# M6 and M7 (MIN_CLK_ROUTING_LAYER), which have 12 to 13; M5 has 19. The
# partitions' clock pins stay on the tree: their models give the insertion
# delay that the top's registers are balanced to.
set_wire_rc -clock -layer M6
