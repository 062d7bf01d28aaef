# ---------------------------------------------------------------------------
# pdn.tcl : partition power grid, M1 to M6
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

# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the supply,
# and the top joins the partition on its M6 straps, which are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The lane's channels between SRAMs are fed from the straps at their ends,
# so the lane takes M5 straps at half the pitch (PDN_M5_PITCH).
set m5_pitch [expr { [info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.40 }]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# SRAMs
# ===========================================================================

# The SRAMs' supply stripes run across them on M4. The core's M5 straps
# pass over the macros, which block only M1 to M4, and take them by vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
