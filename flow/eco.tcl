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
set before [cell_places]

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
}

unset_timing_derate
set crossings [crossing_clock_pins clk_dsp clk_sym [crossing_clock_pins clk_sym clk_dsp]]
trim_line dsp [tree_clock_pins dsp] $::flow(clock_insertion)
trim_line sym [dict values [dict get $crossings clk_sym]] [mean_arrival [dict values [dict get $crossings clk_dsp]]]
trim_line ring [tree_clock_pins ring] [mean_arrival [tree_clock_pins dsp]]

# Crossing pairs still apart after the trim
# A register whose clock comes too early against its partner gets a clock buffer of its own,
# sized to bring its worst pair closest. New nets have no parasitics until extraction, which
# is small against a buffer placed at the register.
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

set pairs [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]]
set count 0
foreach pair $pairs {
  lassign $pair launch capture
  set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  if {abs($offset) <= $::flow(crossing_offset)} continue
  set early [expr {$offset < 0 ? $capture : $launch}]
  set worst [pin_offset $pairs $early]
  set inst [$block findInst [get_full_name [get_cells -of_objects $early]]]
  set dbu [$block getDbUnitsPerMicron]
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

# Timing repair in both modes
read_modes
read_parasitics {ss tt ff ss_shift tt_shift ff_shift}
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::flow(setup_margin)
repair_timing -hold -hold_margin $::flow(hold_margin)

# Legal placement, and the wires of every net whose cells moved or changed
set_placement_padding -masters $::flow(tie_cell) -left 1 -right 1
detailed_placement
set after [cell_places]
set touched {}
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"

# Incremental route
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_time_limit $::flow(route_time_limit)

# Fill
filler_placement $::flow(fill_cells)
global_connect
check_placement -verbose

# Extraction and reports
foreach {corner rules} $::flow(extraction_rules) {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/8_eco_$corner.spef
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/8_eco_$corner.spef
  read_spef -corner ${corner}_shift $build_dir/8_eco_$corner.spef
}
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
