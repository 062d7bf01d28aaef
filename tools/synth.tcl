# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings from make
# ===========================================================================

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set libraries  $::env(SYNTH_LIBS)
set dont_use   $::env(SYNTH_DONT_USE)
set blackboxes [expr { [info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : "" }]
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set reports    $::env(SYNTH_REPORTS)

file mkdir $reports
set_thread_count $::env(NUM_CORES)

# ===========================================================================
# Libraries
# ===========================================================================

# Standard cells first, since the first file sets the time unit (ps).
read_liberty -dont_use $dont_use {*}$libraries
set_tie_cells -per_port

# ===========================================================================
# Registers
# ===========================================================================

# Registers keep their names and polarity, so that the RTL check and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ===========================================================================
# Design
# ===========================================================================

set options [list -top $top -ignore_assertions]
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

# ===========================================================================
# Reports and netlist
# ===========================================================================

report_results                      > $reports/results.txt
report_cell_usage -flat             > $reports/cells.txt
report_design_area                  > $reports/area.txt
report_checks -path_count 20        > $reports/paths.txt
report_checks -path_count 200 -format end > $reports/endpoints.txt

write_netlist $netlist
