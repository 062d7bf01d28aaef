# ---------------------------------------------------------------------------
# eco_top.tcl : B0 change 2, insert failure flag in CMD_STATUS[8]
# ---------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] eco_spares.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

proc qn { name } {
  return [eco_pin_net [eco_register $name] QN]
}

proc d { name } {
  return [eco_pin_net [eco_register $name] D]
}

# ===========================================================================
# Sources
# ===========================================================================

# Every register has only an inverted output (QN), so most terms are taken
# as zero-active literals. The D nets are the registers' next states.
set status_flops [lmap bit {0 1 2 3} { eco_register "u_axi_regs.status_result\[$bit\]\$_DFFE_PP_" }]
set status_next  [lmap flop $status_flops { eco_pin_net $flop D }]

# The status register loads a command's result where its load term is high.
# Each next-state gate is an AND-OR of a hold term, which takes the
# register's own output, and a load term, which takes the new value and the
# load enable. Synthesis may put an inverter after such a gate, and repair
# buffers between it and the D pin (the top of run 020 has a buffer on bits
# 0, 2 and 3 and an inverter on bit 1), so each D net is followed back
# through buffers, and only the bits whose D pin is then driven by a gate of
# more inputs are read. Of the nets common to those gates, looked at through
# buffers, the load enable is outside the product term that holds the
# register's own output.
proc eco_through_buffers { net } {
  while { [regexp {^(BUF|HB)} [[[eco_driver $net] getMaster] getName]] } {
    set net [[[eco_driver $net] findITerm A] getNet]
  }
  return $net
}
proc eco_gate_inputs { gate } {
  set inputs {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [list [[$iterm getMTerm] getName] [eco_through_buffers [$iterm getNet]]]
    }
  }
  return $inputs
}
proc eco_next_gate { flop } {
  return [eco_driver [eco_through_buffers [eco_pin_net $flop D]]]
}
set gated {}
foreach flop $status_flops {
  if { [llength [eco_gate_inputs [eco_next_gate $flop]]] > 1 } {
    lappend gated $flop
  }
}
if { [llength $gated] < 2 } {
  error "eco_top: [llength $gated] status bits have a next-state gate of more than one input"
}
set common ""
foreach flop $gated {
  set names [lsort -unique [lmap input [eco_gate_inputs [eco_next_gate $flop]] { [lindex $input 1] getName }]]
  if { $flop eq [lindex $gated 0] } {
    set common $names
  } else {
    set common [lmap name $common { expr { $name in $names ? $name : [continue] } }]
  }
}
set flop     [lindex $gated 0]
set feedback [eco_pin_net $flop QN]
set inputs   [eco_gate_inputs [eco_next_gate $flop]]
set term     ""
foreach input $inputs {
  if { [eco_source_net [lindex $input 1]] eq $feedback } {
    set term [string index [lindex $input 0] 0]
  }
}
set loads {}
foreach input $inputs {
  set name [[lindex $input 1] getName]
  if { $term ne "" && [string index [lindex $input 0] 0] ne $term && $name in $common && $name ni $loads } {
    lappend loads $name
  }
}
# Where the load term has more common nets (release 1.2: the enable and the
# port's reset), the enable is the one whose complement, behind an
# inverter, holds the register in the other term.
if { [llength $loads] > 1 } {
  set held {}
  foreach input $inputs {
    if { [string index [lindex $input 0] 0] eq $term } {
      lappend held [[eco_source_net [lindex $input 1]] getName]
    }
  }
  set loads [lmap name $loads {
    set net [$::eco_block findNet $name]
    expr { [string match INV* [[[eco_driver $net] getMaster] getName]] &&
           [[eco_source_net $net] getName] in $held ? $name : [continue] }
  }]
}
if { [llength $loads] != 1 } {
  error "eco_top: status register load not found (common nets: $common, outside the hold term: $loads)"
}
set load [$::eco_block findNet [lindex $loads 0]]
puts "eco_top: status register loads on [$load getName], read from [llength $gated] of its next-state gates"

# ===========================================================================
# Flag register
# ===========================================================================

# A spare scan flop on the register port's clock, beside the status register
lassign [eco_mean_point {} $status_flops] site_x site_y
set flag_next [odb::dbNet_create $::eco_block eco_b0_insert_failed_next]
set flag_n    [eco_gate 2 SDFH "" [list $flag_next] $site_x $site_y *axi_clk*]
set flag_inst [eco_inst [lindex [lindex $::eco_record end] 1]]

# ===========================================================================
# Set and next state
# ===========================================================================

# The status register's next state arrives late from the command path, so
# the set term and the next-state gate take the cluster beside it. Next
# state: reset, then set, then the flag kept unless cleared.
lassign $status_next next0 next1 next2 next3
set low     [eco_logic 2 NOR3  eco_b0_status_low   [list $next2 $next1 $next0]]
set set_n   [eco_logic 2 NAND3 eco_b0_flag_set_n   [list $low $next3 $load]]

set kept_n  [odb::dbNet_create $::eco_block eco_b0_flag_kept_n]
set clear_n [odb::dbNet_create $::eco_block eco_b0_clear_n]
lassign [eco_centre $flag_inst] flag_x flag_y
set reset   [eco_nearest_copy [qn u_reset.axi_reset_n\$_DFF_P_] $flag_x $flag_y]
eco_gate 2 AOI21 eco_b0_insert_failed_next [list $set_n $kept_n $reset] $flag_x $flag_y
set flag    [eco_gate 2 INV   eco_b0_flag          [list $flag_n] $flag_x $flag_y]
eco_gate 2 NAND2 eco_b0_flag_kept_n [list $flag $clear_n] $flag_x $flag_y

# ===========================================================================
# Read data: CMD_STATUS[8]
# ===========================================================================

# Bit 8 of every other register at word bits 2:0 = 7 reads 0 in A0, so the
# flag is ORed into the read data register's next state where a read of
# 0x01C is pending. Without a read error, such a read is of 0x01C; the
# error register's next state carries that, and the port's reset, which
# also keeps the flag from the read data.
set rdata8   [eco_register {u_axi_regs.s_axi_rdata[8]$_DFFE_PP_}]
set old_next [eco_pin_net $rdata8 D]
lassign [eco_centre $rdata8] read_x read_y
set read_next_n [odb::dbNet_create $::eco_block eco_b0_read_next_n]
set read_next   [eco_gate 2 INV eco_b0_read_next [list $read_next_n] $read_x $read_y]
set read_word_n [lmap bit {0 1 2} { qn "u_axi_regs.read_word\[$bit\]\$_DFFE_PP_" }]
set read_reset  [eco_nearest_copy [qn u_reset.axi_reset_n\$_DFF_P_] $read_x $read_y]

set read_ok    [eco_logic 2 NOR2  eco_b0_read_ok    [list [qn u_axi_regs.read_pending\$_DFF_P_] [d {u_axi_regs.s_axi_rresp[1]$_DFFE_PP_}]]]
set read_w21   [eco_logic 2 NOR2  eco_b0_read_w21   [list [lindex $read_word_n 2] [lindex $read_word_n 1]]]
set read_w0    [eco_logic 2 NOR2  eco_b0_read_w0    [list [lindex $read_word_n 0] $flag_n]]
set read_a_n   [eco_logic 2 NAND2 eco_b0_read_a_n   [list $read_ok $read_w21]]
set read_a     [eco_logic 2 NOR2  eco_b0_read_a     [list $read_a_n $read_reset]]
eco_gate 2 AOI21 eco_b0_read_next_n [list $read_a $read_w0 $old_next] $read_x $read_y
eco_move_loads [list [$rdata8 findITerm D]] $read_next

# ===========================================================================
# Clear: a write of 1 to CMD_STATUS[8]
# ===========================================================================

# The address is decoded in full from the write word: the response
# register's next state would give the write error, but through the command
# path of the other clock.
set word_n [lmap bit {0 1 2 3 4 5 6 7 8 9} { qn "u_axi_regs.write_word\[$bit\]\$_DFFE_PP_" }]
set low0   [eco_logic 2 NOR2  eco_b0_clear_low0  [list [qn u_axi_regs.write_pending\$_SDFF_PP0_] [lindex $word_n 0]]]
set low21  [eco_logic 2 NOR2  eco_b0_clear_low21 [list [lindex $word_n 2] [lindex $word_n 1]]]
set byte   [eco_logic 2 NOR2  eco_b0_clear_byte  [list [qn {u_axi_regs.write_strb[1]$_DFFE_PP_}] [qn {u_axi_regs.write_data[8]$_DFFE_PP_}]]]
set hi43   [eco_logic 2 NAND2 eco_b0_clear_hi43  [list [lindex $word_n 4] [lindex $word_n 3]]]
set hi65   [eco_logic 2 NAND2 eco_b0_clear_hi65  [list [lindex $word_n 6] [lindex $word_n 5]]]
set hi87   [eco_logic 2 NAND2 eco_b0_clear_hi87  [list [lindex $word_n 8] [lindex $word_n 7]]]
set word9  [eco_logic 2 INV   eco_b0_clear_word9 [list [lindex $word_n 9]]]
set hi3    [eco_logic 2 NOR2  eco_b0_clear_hi3   [list $hi43 $hi65]]
set hi7    [eco_logic 2 NOR2  eco_b0_clear_hi7   [list $hi87 $word9]]
set part_a [eco_logic 2 NAND2 eco_b0_clear_a_n   [list $low0 $low21]]
set part_b [eco_logic 2 NAND2 eco_b0_clear_b_n   [list $byte $hi3]]
set part   [eco_logic 2 NOR2  eco_b0_clear_ab    [list $part_a $part_b]]
eco_logic 2 NAND2 eco_b0_clear_n [list $part $hi7]

eco_print_record 2
eco_route $::env(ECO_DRC_REPORT)

# ===========================================================================
# Result
# ===========================================================================

write_db $::env(ECO_ODB)
