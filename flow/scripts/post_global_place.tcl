# ---------------------------------------------------------------------------
# post_global_place.tcl : spares, then scan chains
# ---------------------------------------------------------------------------

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl
