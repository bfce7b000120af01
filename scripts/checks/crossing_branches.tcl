# Clock branches of the worst crossing pairs of a saved stage, one corner: for each register its
# leaf buffer, the buffers up to the clock mux, the leaf net's wire and the distance of the pair

source [file join [file dirname [info script]] layout_setup.tcl]
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers from the clock pin up to the clock mux, leaf first
proc branch {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend chain [list [$inst getName] [[$inst getMaster] getName] [$net getName]]
    if {[string match u_clock_mux_* [$inst getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $::dbu}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Pairs by offset
set pairs {}
foreach {from to} {clk_sym clk_dsp clk_dsp clk_sym} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    lappend pairs [list $offset $from $launch $capture]
  }
}
set pairs [lsort -decreasing -command {apply {{a b} {
  set x [expr {abs([lindex $a 0])}]
  set y [expr {abs([lindex $b 0])}]
  expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}}}} $pairs]

set count [expr {min([llength $pairs], $::env(CHECK_PAIRS))}]
foreach pair [lrange $pairs 0 [expr {$count - 1}]] {
  lassign $pair offset from launch capture
  set launch_inst [[sta::sta_to_db_pin $launch] getInst]
  set capture_inst [[sta::sta_to_db_pin $capture] getInst]
  puts $out [format "pair\t%.3f\t%s\t%.1f\t%s\t%s" $offset $from [distance $launch_inst $capture_inst] \
               [get_full_name $launch] [get_full_name $capture]]
  foreach {role pin} [list launch $launch capture $capture] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set chain [branch $pin]
    lassign [lindex $chain 0] leaf leaf_master leaf_net
    set leaf_inst [$block findInst $leaf]
    set net [$block findNet $leaf_net]
    puts $out [format "%s\t%.3f\t%s\t%s\tfanout %d\twire %.1f\tleaf to register %.1f\tdepth %d\t%s" $role \
                 [get_property $pin arrival_max_rise] $leaf $leaf_master [expr {[llength [$net getITerms]] - 1}] \
                 [wire_length $net] [distance $leaf_inst $inst] [llength $chain] \
                 [join [lmap level [lrange $chain 1 end] {lindex $level 0}] " < "]]
  }
}
puts $out "end"
close $out
