# Bad database for the clock report: a delay cell in front of the clock pin of one crossing capture flop

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(CHECK_DB)

set flop {u_handoff_command.dst_word[5]$_DFF_P_}
set inst [[ord::get_db_block] findInst $flop]
if {$inst eq "NULL"} {
  error "no flop $flop"
}
lassign [$inst getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sky130_fd_sc_hd__dlymetal6s6s_1 -load_pins [get_pins "$flop/CLK"] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name bad_clock_delay -net_name bad_clock_delay_net
write_db $::env(CHECK_BAD_DB)
