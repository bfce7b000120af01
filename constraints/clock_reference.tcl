# Reference pin for port budgets counted from the mean clock arrival at the registers

# The register clock pin of a clock whose arrival lies nearest the mean of all its rising-edge
# registers, midway between early and late. Before the tree is built the clock itself serves.
# Macros are left out, as they are no sinks of the tree.
proc clock_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set arrivals {}
  foreach pin [get_pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "clock_reference: $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  return [list -clock $clock -reference_pin $nearest]
}
