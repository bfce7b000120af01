# Clock arrival measurements, shared by the tree and the routed reports
# Arrivals are late ones at ss, read with the derates unset by the caller.

# Root of a register's tree: the clock mux that its clock pin traces back to
proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {u_clock_mux_([a-z]+)\.} [$inst getName] -> root]} {
      return $root
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Registers of each tree (dsp, sym, ring), the SRAMs left out
proc classify_registers {} {
  array unset ::tree_pins
  foreach root {dsp sym ring} {
    set ::tree_pins($root) {}
  }
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set root [tree_root $iterm]
    if {$root eq ""} {
      error "[get_full_name $pin] traces to no clock mux"
    }
    lappend ::tree_pins($root) $pin
  }
}

proc tree_clock_pins {root} {
  if {![info exists ::tree_pins($root)]} {
    classify_registers
  }
  return $::tree_pins($root)
}

# Mean late arrival at ss without derates, which is the insertion delay of the tree
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Registers on a path from one clock to the other, by their clock pins
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc crossing_clock_pins {from to {pins {}}} {
  foreach pair [crossing_pairs $from $to] {
    lassign $pair launch capture
    dict set pins $from [get_full_name $launch] $launch
    dict set pins $to [get_full_name $capture] $capture
  }
  return $pins
}

# Launch and capture clock pins of every flop-to-flop path between two clocks
proc crossing_pairs {from to} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch [register_clock_pin [get_property $path startpoint]]
    set capture [register_clock_pin [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    # Lockup latches sit on scan paths, which cross only in shift mode
    set masters [lmap pin [list $launch $capture] {get_property [get_cells -of_objects $pin] ref_name}]
    if {$::flow(lockup_cell) in $masters} continue
    lappend pairs [list $launch $capture]
  }
  return $pairs
}

# Clock mux at the root of a tree
proc clock_mux {name} {
  set inst [[ord::get_db_block] findInst "u_clock_mux_${name}.u_mux"]
  if {$inst eq "NULL"} {
    error "no clock mux u_clock_mux_${name}.u_mux"
  }
  return $inst
}

# Delay line after a clock mux, sized from the built tree: each new cell and the one before it
# take the pair of sizes that brings the mean arrival closest to target, and the line ends when
# a further cell would not bring it closer. On a routed layout (estimate 0) the new nets are
# timed without wires, and the parasitics read from SPEF stay.
proc size_delay_line {name pins target {estimate 1}} {
  set mux [clock_mux $name]
  set cells $::flow(delay_line_cells)
  set mux_box [$mux getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
  set error [expr {$target - [mean_arrival $pins]}]
  set line {}
  while {$error > $::flow(delay_line_tolerance)} {
    set count [llength $line]
    set net [[$mux findITerm X] getNet]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [$net getName] -location $location \
                  -buffer_name "clock_delay_${name}_$count" -net_name "clock_delay_${name}_${count}_net"]
    if {$estimate} {
      estimate_parasitics -placement
    }
    set previous [lindex $line end]
    set previous_choices [expr {$previous eq "" ? [list ""] : $cells}]
    # A choice that stays short of the target leaves room for a further cell, so it wins over
    # one that passes the target, as long as it brings the mean closer.
    set best ""
    set best_error $error
    set best_short 0
    foreach previous_cell $previous_choices {
      if {$previous_cell ne ""} {
        replace_cell [lindex $previous 0] $previous_cell
      }
      foreach cell $cells {
        replace_cell $buffer $cell
        set trial [expr {$target - [mean_arrival $pins]}]
        set short [expr {$trial >= -$::flow(delay_line_tolerance)}]
        if {abs($trial) >= abs($error) - 0.001 || $short < $best_short} continue
        if {$short > $best_short || abs($trial) < abs($best_error) - 0.001} {
          set best_error $trial
          set best_short $short
          set best [list $previous_cell $cell]
        }
      }
    }
    if {$previous ne ""} {
      replace_cell [lindex $previous 0] [lindex $previous 1]
    }
    if {$best eq ""} {
      remove_buffers $buffer
      if {$estimate} {
        estimate_parasitics -placement
      }
      break
    }
    lassign $best previous_cell cell
    if {$previous_cell ne ""} {
      replace_cell [lindex $previous 0] $previous_cell
      lset line end 1 $previous_cell
    }
    replace_cell $buffer $cell
    lappend line [list $buffer $cell]
    set error $best_error
  }
  foreach entry $line {
    set_dont_touch [lindex $entry 0]
  }
  puts [format "clock: %s line of %s, mean arrival %.3f ns against %.3f" $name \
    [lmap entry $line {lindex $entry 1}] [mean_arrival $pins] $target]
}

# Mean and spread of each tree, the crossing registers and the SRAM clock pins
proc report_clock_arrivals {file} {
  set trees {}
  foreach root {dsp sym ring} {
    dict set trees $root [tree_clock_pins $root]
  }
  set sym_crossing {}
  set dsp_crossing {}
  if {[llength [get_clocks -quiet {clk_sym clk_dsp}]] == 2} {
    set crossings [crossing_clock_pins clk_dsp clk_sym [crossing_clock_pins clk_sym clk_dsp]]
    set sym_crossing [dict values [dict get $crossings clk_sym]]
    set dsp_crossing [dict values [dict get $crossings clk_dsp]]
    set worst_pair ""
    set worst 0.0
    foreach pair [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]] {
      lassign $pair launch capture
      set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
      }
    }
  }
  set all_crossing [concat $sym_crossing $dsp_crossing]
  sta::redirect_file_begin $file
  dict for {root pins} $trees {
    puts [format "%-5s tree %5d registers  mean arrival %.3f ns  spread %.3f ns (ss, no derate)" $root [llength $pins] \
      [mean_arrival $pins] [spread $pins]]
  }
  set all [concat {*}[dict values $trees]]
  puts [format "all trees: mean arrival %.3f ns  spread %.3f ns" [mean_arrival $all] [spread $all]]
  if {[llength $all_crossing]} {
    puts [format "crossing registers: %d clk_sym, mean %.3f, %d clk_dsp, mean %.3f, spread of both %.3f ns" \
      [llength $sym_crossing] [mean_arrival $sym_crossing] [llength $dsp_crossing] [mean_arrival $dsp_crossing] \
      [spread $all_crossing]]
    puts [format "largest capture minus launch arrival on a crossing path: %.3f ns, %s" $worst $worst_pair]
  }
  foreach macro [get_cells -quiet -hierarchical *u_macro] {
    set pin [get_pins [get_full_name $macro]/clk0]
    puts [format "SRAM %s clk0 %.3f ns" [get_full_name $macro] [get_property $pin arrival_max_rise]]
  }
  if {[llength $all_crossing]} {
    puts "crossing registers by arrival"
  }
  foreach pin [lsort -real -index 0 [lmap pin $all_crossing {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]] {
    puts [format "  %.3f %s" {*}$pin]
  }
  sta::redirect_file_end
}
