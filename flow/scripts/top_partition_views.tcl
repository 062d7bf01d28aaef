# ---------------------------------------------------------------------------
# top_partition_views.tcl : trial abstract and timing view of a partition
# ---------------------------------------------------------------------------

# Views of a placed partition, for floorplanning the top before the routed
# views exist. Each timing view is written in a session of its own, with one
# corner loaded, from constraints without a driving cell.

set level $::env(LEVEL)

switch $::env(VIEW) {
  lef {
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  }
  timing {
    foreach library $::env(CORNER_LIBS) {
      read_liberty $library
    }
    read_db $::env(ODB)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $::env(OUTPUT)
  }
  default {
    error "top_partition_views: no view $::env(VIEW)"
  }
}
