# ---------------------------------------------------------------------------
# top_post_global_place.tcl : spares and scan chains, regions released
# ---------------------------------------------------------------------------

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# The regions have set the strips' registers level with their lanes. The
# legalizer keeps every cell outside a group out of a region, which would
# push repair's buffers out of the strips, so the regions end here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
