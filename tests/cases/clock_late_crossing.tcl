# Bad database for the clock report: the leaf clock buffer of one crossing capture flop becomes a delay cell
# The cell keeps its pins and nets, so the stage's SPEF still fits.

read_db $::env(CHECK_DB)

set flop {u_handoff_command.dst_word[5]$_DFF_P_}
set inst [[ord::get_db_block] findInst $flop]
if {$inst eq "NULL"} {
  error "no flop $flop"
}
set driver ""
foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} {
  error "the clock pin of $flop is not driven by a buffer"
}
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlymetal6s6s_1]

# The layout marks the crossing leaves dont_touch, so the damaged copy lifts that first
$driver setDoNotTouch 0
if {![$driver swapMaster $delay_cell]} {
  error "[$driver getName] can't take [$delay_cell getName]"
}
puts "clock_late_crossing: [$driver getName] is now [$delay_cell getName]"

# Registers on the damaged leaf, one of which the failing pair must name
set registers [open $::env(CHECK_BAD_REGISTERS) w]
foreach iterm [[[$driver findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    puts $registers [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
close $registers
write_db $::env(CHECK_BAD_DB)
