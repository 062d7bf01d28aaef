# ---------------------------------------------------------------------------
# rc_extract.tcl : parasitics of a routed DEF, in a session of its own
# ---------------------------------------------------------------------------

# Reads the layout as DEF with its LEFs, sets the platform's layer and via
# resistances, and writes the extracted parasitics as SPEF. The route ECO
# times its last edits on these (top_route_eco.tcl).
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)
# one of the platform's libraries gives the units of its resistances
read_liberty $::env(RC_UNITS_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {V1 V4 V6 V8} {
  puts [format "rc_extract: %s %.1f ohm a cut" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)
