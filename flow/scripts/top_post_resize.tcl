# ---------------------------------------------------------------------------
# top_post_resize.tcl : setup repair of the top before legalization
# ---------------------------------------------------------------------------

# The top's paths cross partitions over 100 to 450 um. Repair of slew and
# length alone strings weak buffers along them, so they are repaired for
# setup here, at the placement's wire estimate. No buffer is taken out: the
# repair once took the input buffers of request ports, which sign-off wants
# at every port that switches.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
report_worst_slack -max
