# ECO on the routed layout: delay lines trimmed to the extracted trees, crossing pairs evened,
# timing repair on extracted parasitics, incremental route and fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl

load_stage 7_route
set block [ord::get_db_block]

# Parasitics: sign-off's when it judged this very routed layout, else the route stage's own
proc signoff_spef_matches {} {
  set stamp $::env(FLOW_SIGNOFF_SPEF)/layout.sha256
  if {![file exists $stamp]} {
    return 0
  }
  set file [open $stamp]
  set expected [lindex [read $file] 0]
  close $file
  return [expr {$expected eq [lindex [exec sha256sum $::build_dir/7_route.def] 0]}]
}

proc read_parasitics {scenes} {
  global build_dir
  set signoff [signoff_spef_matches]
  foreach corner {ss tt ff} {
    set spef $build_dir/7_route_$corner.spef
    if {$signoff} {
      set spef $::env(FLOW_SIGNOFF_SPEF)/[dict get $::corner_libs $corner].spef
    }
    puts "eco: $corner parasitics from $spef"
    foreach scene $scenes {
      if {[string match ${corner}* $scene]} {
        read_spef -corner $scene $spef
      }
    }
  }
}

# Place and size of every cell, to find what the ECO moved
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}

set ::clock_tree_built 1
read_constraints
read_parasitics {ss tt ff}
remove_fillers

# Delay line trim
# The extracted trees differ from the placement estimate, so each line cell is sized again on
# routed parasitics: clk_dsp to the insertion target, the clk_sym crossing registers to their
# clk_dsp partners, and clk_ring to the clk_dsp mean.
proc trim_line {name pins target} {
  set cells $::flow(delay_line_cells)
  set line {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clock_delay_${name}_*" [$inst getName]]} {
      lappend line [get_cells [$inst getName]]
    }
  }
  set error [expr {$target - [mean_arrival $pins]}]
  set start $error
  foreach buffer $line {
    unset_dont_touch $buffer
    set kept [get_property $buffer ref_name]
    foreach cell $cells {
      replace_cell $buffer $cell
      set trial [expr {$target - [mean_arrival $pins]}]
      if {abs($trial) < abs($error) - 0.001} {
        set error $trial
        set kept $cell
      }
    }
    replace_cell $buffer $kept
    set_dont_touch $buffer
  }
  puts [format "eco: %s line %s, mean arrival off target by %.3f ns, now %.3f ns" $name \
    [lmap buffer $line {get_property $buffer ref_name}] [expr {-$start}] [expr {-$error}]]
  # A line that no choice of sizes brings within tolerance is built again, cell by cell.
  if {abs($error) > $::flow(delay_line_tolerance)} {
    foreach buffer $line {
      unset_dont_touch $buffer
    }
    remove_buffers $line
    size_delay_line $name $pins $target 0
  }
}

# Clock rounds
# Each round trims the lines and evens out the crossing pairs, routes the touched nets again and
# extracts them at ss, until the trees and pairs are within their limits on extracted wires.
proc even_crossings {} {
  set pairs [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] crossing_delay_*]]
  foreach pair $pairs {
    lassign $pair launch capture
    set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    if {abs($offset) <= $::flow(crossing_offset)} continue
    set early [expr {$offset < 0 ? $capture : $launch}]
    set worst [pin_offset $pairs $early]
    set inst [$block findInst [get_full_name [get_cells -of_objects $early]]]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $::flow(delay_line_cells) 0] -load_pins [list $early] \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                  -buffer_name crossing_delay_$count -net_name crossing_delay_${count}_net]
    set kept ""
    set best $worst
    foreach cell $::flow(delay_line_cells) {
      replace_cell $buffer $cell
      set trial [pin_offset $pairs $early]
      if {$trial < $best - 0.001} {
        set best $trial
        set kept $cell
      }
    }
    if {$kept eq ""} {
      remove_buffers $buffer
      puts [format "eco: %s stays %.3f ns from its partner" [get_full_name $early] $worst]
      continue
    }
    replace_cell $buffer $kept
    set_dont_touch $buffer
    incr count
    puts [format "eco: %s gets a %s, worst pair from %.3f to %.3f ns" [get_full_name $early] $kept $worst $best]
  }
}

proc worst_crossing {} {
  set worst 0.0
  foreach pair [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]] {
    lassign $pair launch capture
    set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# Legal placement, and the wires of every net whose cells moved or changed since the last route
proc route_again {} {
  global build_dir
  set block [ord::get_db_block]
  set_placement_padding -masters $::flow(tie_cell) -left 1 -right 1
  detailed_placement
  set after [cell_places]
  set touched {}
  dict for {name place} $after {
    if {[dict exists $::routed $name] && [dict get $::routed $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [expr {[dict size $after] - [dict size $::routed]}] cells added, [dict size $touched] nets to route again"
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Antennas of the rerouted nets
  global_route -start_incremental
  repair_antennas $::flow(diode_cell) {*}$::flow(antenna_options) -ratio_margin $::flow(antenna_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_time_limit $::flow(route_time_limit)
  set ::routed [cell_places]
}

# Extraction of every corner, read by the scenes of that corner
proc extract_corners {name scenes} {
  global build_dir
  foreach {corner rules} $::flow(extraction_rules) {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/${name}_$corner.spef
    foreach scene $scenes {
      if {[string match ${corner}* $scene]} {
        read_spef -corner $scene $build_dir/${name}_$corner.spef
      }
    }
  }
}

proc pin_offset {pairs pin} {
  set worst 0.0
  foreach pair $pairs {
    if {$pin ni $pair} continue
    lassign $pair launch capture
    set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::routed [cell_places]

# Antenna misses that sign-off reported on this layout
# Each gate that sign-off found at the end of a wire with too much side area gets a buffer with a
# large input in front of it. Tied SRAM pins are left out, since their tie cells sit beside them.
# These go in ahead of the clock rounds, because some stand in clock paths.
proc antenna_sinks {} {
  set report $::env(FLOW_SIGNOFF_SPEF)/antenna.rpt
  if {![signoff_spef_matches] || ![file exists $report]} {
    return {}
  }
  set sinks {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match *VIOLATED* $line] && $current ni $sinks} {
      lappend sinks $current
    }
  }
  close $file
  return $sinks
}

set count 0
foreach name [antenna_sinks] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: antenna pin $name is not in the layout"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set tied 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::flow(tie_cell)} {
      set tied 1
    }
  }
  if {$tied} {
    puts "eco: antenna pin $name is tied off, left as it is"
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::flow(antenna_buffer) -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name antenna_buffer_$count -net_name antenna_buffer_${count}_net
  incr count
}
puts "eco: $count antenna buffers"
if {$count} {
  route_again
  extract_corners 8_eco_round {ss}
}

for {set round 1} {$round <= $::flow(eco_clock_rounds)} {incr round} {
  unset_timing_derate
  set crossings [crossing_clock_pins clk_dsp clk_sym [crossing_clock_pins clk_sym clk_dsp]]
  set dsp_error [expr {$::flow(clock_insertion) - [mean_arrival [tree_clock_pins dsp]]}]
  set crossing [worst_crossing]
  puts [format "eco: round %d, clk_dsp %.3f ns off target, worst crossing pair %.3f ns apart" $round $dsp_error $crossing]
  if {abs($dsp_error) <= $::flow(clock_insertion_tolerance) && $crossing <= $::flow(crossing_offset)} {
    break
  }
  # The lines move whole trees, so a round that changes them leaves the single registers to the
  # next round, which sees the new trees on extracted wires.
  set sym_error [expr {[mean_arrival [dict values [dict get $crossings clk_dsp]]] - \
                       [mean_arrival [dict values [dict get $crossings clk_sym]]]}]
  if {abs($dsp_error) > $::flow(clock_insertion_tolerance)} {
    trim_line dsp [tree_clock_pins dsp] $::flow(clock_insertion)
    trim_line ring [tree_clock_pins ring] [mean_arrival [tree_clock_pins dsp]]
    trim_line sym [dict values [dict get $crossings clk_sym]] [mean_arrival [dict values [dict get $crossings clk_dsp]]]
  } elseif {abs($sym_error) > $::flow(delay_line_tolerance)} {
    trim_line sym [dict values [dict get $crossings clk_sym]] [mean_arrival [dict values [dict get $crossings clk_dsp]]]
  } else {
    even_crossings
  }
  route_again
  extract_corners 8_eco_round {ss}
}

# Timing repair in both modes
read_modes
extract_corners 8_eco_repair {ss tt ff ss_shift tt_shift ff_shift}
repair_electrical
repair_timing -setup -skip_pin_swap -setup_margin $::flow(setup_margin)
repair_timing -hold -hold_margin $::flow(hold_margin)

# Route the repairs
route_again

# Fill
filler_placement $::flow(fill_cells)
global_connect
check_placement -verbose

# Extraction and reports
extract_corners 8_eco {ss tt ff ss_shift tt_shift ff_shift}
sta::redirect_file_begin $build_dir/8_eco_timing.rpt
puts [format "hold buffers: %.0f um2 in %.0f um2 of standard cells (%.2f%%)" [hold_buffer_area] [standard_cell_area] \
  [expr {100.0 * [hold_buffer_area] / [standard_cell_area]}]]
report_scene_table
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end
check_antennas -report_file $build_dir/8_eco_antennas.rpt
save_stage 8_eco
write_verilog $build_dir/8_eco.v
