# Bad database for the path classes of the hold buffers: a hold buffer drives a cell whose output is cut
# The load of a hold buffer that is a plain buffer or inverter loses the net on its output, so the hold
# buffer ends in an input that times nothing: no register, SRAM pin or output port, no path class.
# No net gains a pin, so the stage's SPEF still fits: the cut output drives nothing, and the net it
# drove has no driver left (read_spef warns that this one net lacks the cut pin).

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set chosen ""
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [regexp {^hold[0-9]+$} [$cell getName]]} continue
      if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$cell getMaster] getName]]} {
        set chosen [list $inst $cell]
        break
      }
    }
    if {$chosen ne ""} break
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  error "no hold buffer drives a buffer or an inverter"
}
lassign $chosen hold cell
foreach iterm [$cell getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set cut "[$cell getName]/[[$iterm getMTerm] getName]"
    set net [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "hold_cut_load: [$hold getName] drives [$cell getName] ([[$cell getMaster] getName]), whose output $cut is cut from $net"
write_db $::env(CHECK_BAD_DB)
