# ---------------------------------------------------------------------------
# top_pdn.tcl : top power grid, M1 to M9
# ---------------------------------------------------------------------------

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# Rails and M5 and M6 straps serve the strips, as in the partitions; the
# partitions block M1 to M6, so these stop at their edges. M7, M8 and M9
# run over the whole die, and the M9 straps are the top's supply pins.
# Fed every 50 um along its M9 straps, the top dropped 1.25% with 1.6 um
# M8 and M9 straps at 21.6 um, mostly along M9 and M7: M8 and M9 are at
# their widest (2 um) and twice as dense. M5 is twice as dense as in the
# partitions: at 5.4 um the partitions' halos cut the last strap pair of
# the west strip, and its rails ran 5 um from a strap (1.05% on VSS).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 10.80 -offset 4.000

# The default via arrays break the V6 and V8 spacing rules: cuts between
# M6 and M7 stand 0.34 by 0.08 um apart, and between M8 and M9 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===========================================================================
# Partitions
# ===========================================================================

# Each partition's supply pins are its M6 straps; the top's M7 straps pass
# over them and join them by vias alone.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {l2mc_lane l2mc_update} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
