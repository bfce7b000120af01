# ECO on the routed layout: delay lines trimmed to the extracted trees, timing repair on extracted
# parasitics, the crossing roots evened, incremental route and fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/eco_common.tcl
set ::eco_stage 8_eco

load_stage 7_route
set block [ord::get_db_block]

# Parasitics: sign-off's when it judged this very routed layout, else the route stage's own
proc signoff_spef_matches {} {
  return [signoff_stamp_matches $::env(FLOW_SIGNOFF_SPEF) 7_route]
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

# Worst slew on the nets that the given line cells drive, at their outputs and at every load. A trim
# keeps a cell only where this stays within line_slew, below the 0.5 ns limit that sign-off reads on
# its own extraction: a slow delay cell that meets the insertion target can leave the tree's root
# buffer with a slow edge.
proc line_slew {buffers} {
  set worst 0.0
  foreach buffer $buffers {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Cell for one position of a line (one buffer, or the same position of both crossing branches): the
# one that brings the mean arrival of pins nearest the target with line_slew met on the nets of the
# cells in watched. The present cell stays unless another is better by 1 ps. Where no cell meets the
# slew, the one with the least slew is taken. The error variable of the caller is updated.
proc pick_line_cell {buffers watched pins target error_name} {
  upvar $error_name error
  set kept ""
  set best 1e9
  if {[line_slew $watched] <= $::flow(line_slew)} {
    set kept [get_property [lindex $buffers 0] ref_name]
    set best $error
  }
  set fallback ""
  set fallback_slew 1e9
  foreach cell $::flow(delay_line_cells) {
    foreach buffer $buffers {
      replace_cell $buffer $cell
    }
    set trial [expr {$target - [mean_arrival $pins]}]
    set slew [line_slew $watched]
    if {$slew <= $::flow(line_slew) && abs($trial) < abs($best) - 0.001} {
      set best $trial
      set kept $cell
    }
    if {$slew < $fallback_slew} {
      set fallback_slew $slew
      set fallback $cell
    }
  }
  if {$kept eq ""} {
    set kept $fallback
    puts [format "eco: no line cell meets %.2f ns of slew, %s leaves %.3f ns" $::flow(line_slew) $kept $fallback_slew]
  }
  foreach buffer $buffers {
    replace_cell $buffer $kept
  }
  set error [expr {$target - [mean_arrival $pins]}]
  return $kept
}

set ::clock_tree_built 1
read_constraints
read_parasitics {ss tt ff}
remove_fillers

# Cells of a root delay line
proc root_line {name} {
  set line {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clock_delay_${name}_*" [$inst getName]]} {
      lappend line [get_cells [$inst getName]]
    }
  }
  return $line
}

# Delay line trim
# The extracted trees differ from the placement estimate, so each line cell is sized again on
# routed parasitics: clk_dsp to the insertion target, the clk_sym crossing registers to their
# clk_dsp partners, and clk_ring to the clk_dsp mean.
proc trim_line {name pins target} {
  set cells $::flow(delay_line_cells)
  set line {}
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clock_delay_${name}_*" [$inst getName]]} {
      lappend line [get_cells [$inst getName]]
      lappend before [[$inst getMaster] getName]
    }
  }
  set error [expr {$target - [mean_arrival $pins]}]
  set start $error
  foreach buffer $line {
    unset_dont_touch $buffer
    set kept [pick_line_cell [list $buffer] $line $pins $target error]
    replace_cell $buffer $kept
    set_dont_touch $buffer
  }
  puts [format "eco: %s line %s, mean arrival off target by %.3f ns, now %.3f ns" $name \
    [lmap buffer $line {get_property $buffer ref_name}] [expr {-$start}] [expr {-$error}]]
  # A line that no choice of sizes brings within tolerance is built again, cell by cell. Its cells and
  # nets are new even when the sizes come out as before, so the round counts a change and routes them.
  set rebuilt 0
  if {abs($error) > $::flow(delay_line_tolerance)} {
    set rebuilt 1
    # The new cells take the old names, so their nets are marked for routing by name.
    foreach buffer $line {
      unset_dont_touch $buffer
      dict unset ::routed [get_full_name $buffer]
    }
    remove_buffers $line
    size_delay_line $name $pins $target 0
  }
  set after {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clock_delay_${name}_*" [$inst getName]]} {
      lappend after [[$inst getMaster] getName]
    }
  }
  # A line built again with the sizes that it had is as close as sizing brings it, and is not trimmed
  # in later rounds, which would only build it again.
  if {$rebuilt && $after eq $before} {
    dict set ::settled_lines $name 1
    puts "eco: $name line built again with the same cells, routed again and left as it is"
  }
  return [expr {$rebuilt || $after ne $before}]
}

proc crossing_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match crossing_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Crossing lines trimmed together: each position takes the same cell on both branches
proc trim_crossing_lines {target} {
  set pins [crossing_branch_pins]
  set before [lmap inst [concat [crossing_line sym] [crossing_line dsp]] {[$inst getMaster] getName}]
  set error [expr {$target - [mean_arrival $pins]}]
  set start $error
  foreach sym [crossing_line sym] dsp [crossing_line dsp] {
    set buffers [list [get_cells [$sym getName]] [get_cells [$dsp getName]]]
    foreach buffer $buffers {
      unset_dont_touch $buffer
    }
    set kept [pick_line_cell $buffers $buffers $pins $target error]
    foreach buffer $buffers {
      replace_cell $buffer $kept
      set_dont_touch $buffer
    }
  }
  puts [format "eco: crossing lines %s, mean arrival off target by %.3f ns, now %.3f ns" \
    [lmap inst [crossing_line sym] {[$inst getMaster] getName}] [expr {-$start}] [expr {-$error}]]
  # Branches still early get more cells at the mux end.
  # A try that keeps no new cell still takes its trial cells out again, which leaves the nets that
  # they cut without wires, so those are routed before the next extraction.
  if {$error > $::flow(delay_line_tolerance)} {
    size_crossing_lines $target 0
    set ::lines_unrouted 1
  }
  set after [lmap inst [concat [crossing_line sym] [crossing_line dsp]] {[$inst getMaster] getName}]
  return [expr {$after ne $before}]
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

# Antenna misses that sign-off reported on the routed layout
# These go in ahead of the clock rounds, because some stand in clock paths.
if {[insert_antenna_buffers [antenna_sinks $::env(FLOW_SIGNOFF_SPEF) 7_route] antenna_buffer]} {
  route_again
  extract_corners 8_eco_round {ss}
}

# Clock rounds
# Each round trims the root lines on extracted wires: clk_dsp to the insertion target, and clk_sym,
# clk_ring and the crossing lines to the clk_dsp mean. The crossing pairs are not touched here, since
# their branches are mirrored. The rounds end when a round changes no cell; a line that no size brings
# closer leaves its cells as they are, so every round after the first changes fewer cells. A line that
# is built again with the cells that it had is routed again and then left out of the later rounds.
set round 0
set ::settled_lines {}
while 1 {
  incr round
  unset_timing_derate
  crossing_summary "eco: round $round"
  set dsp_main [main_tree_pins dsp]
  set changed 0

  # The branch levels were balanced on placement estimates, so the first round balances them again on
  # extracted wires. Resized cells move and take new routes, which can spread the branches again (from
  # 0.10 to 0.17 ns in the first layout on release 1.0's pins), so a later round balances them once
  # more while they spread wider than the balancing reaches on routed wires.
  # A balancing that narrows the spread by less than crossing_spread_gain is taken back and not
  # repeated, because the leaf wires then bound the spread and each round would only swap cells to
  # and fro (a second balancing widened it from 0.139 to 0.155 ns on the first layout with spares).
  set branch_spread [spread [crossing_branch_pins]]
  if {$round == 1 || ($branch_spread > $::flow(crossing_spread) && ![info exists ::branches_settled])} {
    set cells [crossing_cells]
    set before [lmap inst $cells {[$inst getMaster] getName}]
    balance_crossing_branches 0
    set balanced_spread [spread [crossing_branch_pins]]
    if {$branch_spread - $balanced_spread < $::flow(crossing_spread_gain)} {
      foreach inst $cells master $before {
        if {[[$inst getMaster] getName] ne $master} {
          set cell [get_cells [$inst getName]]
          unset_dont_touch $cell
          replace_cell $cell $master
          set_dont_touch $cell
        }
      }
      set ::branches_settled 1
      puts [format "eco: branch balancing took the spread from %.3f to %.3f ns only, so it is taken back and left out of later rounds" \
        $branch_spread $balanced_spread]
    }
    incr changed [expr {[lmap inst [crossing_cells] {[$inst getMaster] getName}] ne $before}]
  }
  # A line is also trimmed when its nets break the slew bound: one built again in the round before
  # was sized without the wires of its new nets.
  if {![dict exists $::settled_lines dsp]
      && (abs($::flow(clock_insertion) - [mean_arrival $dsp_main]) > $::flow(clock_insertion_tolerance)
          || [line_slew [root_line dsp]] > $::flow(line_slew))} {
    incr changed [trim_line dsp $dsp_main $::flow(clock_insertion)]
  }
  set target [mean_arrival $dsp_main]
  foreach {name pins} [list sym [main_tree_pins sym] ring [tree_clock_pins ring]] {
    if {![dict exists $::settled_lines $name]
        && (abs($target - [mean_arrival $pins]) > $::flow(delay_line_tolerance)
            || [line_slew [root_line $name]] > $::flow(line_slew))} {
      incr changed [trim_line $name $pins $target]
    }
  }
  set crossing_lines [lmap inst [concat [crossing_line sym] [crossing_line dsp]] {get_cells [$inst getName]}]
  if {abs($target - [mean_arrival [crossing_branch_pins]]) > $::flow(delay_line_tolerance)
      || [line_slew $crossing_lines] > $::flow(line_slew)} {
    incr changed [trim_crossing_lines $target]
  }
  if {!$changed} {
    puts "eco: round $round changed no line cell, clock rounds end"
    if {[info exists ::lines_unrouted]} {
      route_again
    }
    break
  }
  if {$round >= $::flow(eco_clock_rounds)} {
    error "eco: clock rounds changed cells in each of $round rounds"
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
# Hold buffers are small and can be left driving a long wire, so the electrical repair runs again on
# what the hold repair added, and hold after it.
repair_electrical
repair_timing -hold -hold_margin $::flow(hold_margin)

# Route the repairs
route_again

# Crossing evening
# With hold repair routed, the root pair of the crossing branches is sized once more on extracted
# wires, and only those two cells change before the last route. Arrivals are read without derates,
# which are then set again from each mode's SDC.
proc restore_derates {} {
  foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SDC_SHIFT)] {
    set_mode $mode
    set file [open $sdc]
    foreach line [split [read $file] "\n"] {
      if {[string match set_timing_derate* $line]} {
        eval $line
      }
    }
    close $file
  }
  set_mode func
}

extract_corners 8_eco_even {ss}
unset_timing_derate
even_crossing_roots 0
restore_derates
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
