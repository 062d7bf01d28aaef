# ---------------------------------------------------------------------------
# write_views.tcl : DEF and netlist of a placed database
# ---------------------------------------------------------------------------

read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
