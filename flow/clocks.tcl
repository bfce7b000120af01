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
    # Spare flops have their clock pins tied and belong to no tree.
    if {[string match spare_* [[$iterm getInst] getName]]} continue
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
  # On a routed layout the new nets have no wires yet, so the cell that drives the tree (the first one
  # inserted) takes a size of 8 or more, whose slew on the old wire the timer would not see. The tree
  # root can stand far from the mux: on the 443 um to the clk_ring root a buf_2 read 0.84 ns at ss and
  # a clkbuf_4 0.51 ns, against the 0.5 ns limit.
  set driver_cells [expr {$estimate ? $cells : [lsearch -all -inline -not -regexp $cells {_[124]$}]}]
  set line {}
  while {$error > $::flow(delay_line_tolerance)} {
    set count [llength $line]
    # The crossing branch on the same mux output keeps its own line.
    set loads {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match crossing_* [[$iterm getInst] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location $location \
                  -buffer_name "clock_delay_${name}_$count" -net_name "clock_delay_${name}_${count}_net"]
    if {$estimate} {
      estimate_parasitics -placement
    }
    set previous [lindex $line end]
    set previous_choices [expr {$previous eq "" ? [list "" ] : ($count == 1 ? $driver_cells : $cells)}]
    set new_choices [expr {$count == 0 ? $driver_cells : $cells}]
    # A choice that stays short of the target leaves room for a further cell, so it wins over
    # one that passes the target, as long as it brings the mean closer.
    set best ""
    set best_error $error
    set best_short 0
    foreach previous_cell $previous_choices {
      if {$previous_cell ne ""} {
        replace_cell [lindex $previous 0] $previous_cell
      }
      foreach cell $new_choices {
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

# Crossing branches
# Both ends of every clk_sym/clk_dsp crossing are clocked from branches of their own, one a clock, which
# are built as mirror images: the same cells at the same places, a leaf pair beside each group of
# crossing registers, a middle pair over each group of leaves, a hub pair and a root pair by the clock
# muxes. The pairs' offset then rests only on the routed wires, at every corner, since both sides take
# the same cells. A line of delay cells, sized for both branches alike, brings them to the trees' mean.

proc instance_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of clk_sym and clk_dsp that trace to their clock mux through no gate cell: the reset
# synchronizers, the reset-state chains and the burst enables, which run between bursts
proc free_running_registers {} {
  set registers {}
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set root ""
    set gated 0
    for {set depth 0} {$depth < 40 && $net ne "NULL" && $root eq ""} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[regexp {u_clock_mux_([a-z]+)\.} [$inst getName] -> root]} break
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set gated 1
        break
      }
      set next "NULL"
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
      set net $next
    }
    if {!$gated && ($root eq "sym" || $root eq "dsp")} {
      lappend registers [list $root [get_full_name $pin]]
    }
  }
  return $registers
}

# Crossing registers by clock, grouped into sets that no pair leaves. The free-running registers
# join them, one to a set, since they share the crossing branches, which no gate stops.
proc crossing_components {} {
  set clock_of {}
  set parent {}
  foreach {from to} {clk_sym clk_dsp clk_dsp clk_sym} {
    foreach pair [crossing_pairs $from $to] {
      lassign $pair launch capture
      set names [list [get_full_name $launch] [get_full_name $capture]]
      dict set clock_of [lindex $names 0] [string range $from 4 end]
      dict set clock_of [lindex $names 1] [string range $to 4 end]
      set roots {}
      foreach name $names {
        if {![dict exists $parent $name]} {
          dict set parent $name $name
        }
        while {[dict get $parent $name] ne $name} {
          set name [dict get $parent $name]
        }
        lappend roots $name
      }
      dict set parent [lindex $roots 1] [lindex $roots 0]
    }
  }
  set components {}
  dict for {name clock} $clock_of {
    set root $name
    while {[dict get $parent $root] ne $root} {
      set root [dict get $parent $root]
    }
    dict lappend components $root [list $clock $name]
  }
  set components [dict values $components]
  set free 0
  foreach register [free_running_registers] {
    if {![dict exists $clock_of [lindex $register 1]]} {
      lappend components [list $register]
      incr free
    }
  }
  set ::free_running_count $free
  return $components
}

# Leaf groups: components joined while they stay within the radius and under the fanout on both clocks
proc crossing_leaf_groups {components} {
  set block [ord::get_db_block]
  set items {}
  foreach component $components {
    set points {}
    foreach member $component {
      set inst [$block findInst [file dirname [lindex $member 1]]]
      lappend points [instance_center $inst]
    }
    lappend items [list [centroid $points] $component $points]
  }
  set groups {}
  foreach item [lsort -real -index {0 0} $items] {
    lassign $item center component points
    set chosen -1
    set best_distance $::flow(crossing_leaf_radius)
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_center members group_points
      set distance [manhattan $center $group_center]
      if {$distance > $best_distance} continue
      set counts {sym 0 dsp 0}
      foreach member [concat $members $component] {
        dict incr counts [lindex $member 0]
      }
      if {max([dict get $counts sym], [dict get $counts dsp]) > $::flow(crossing_leaf_fanout)} continue
      set chosen $index
      set best_distance $distance
    }
    if {$chosen < 0} {
      lappend groups [list $center $component $points]
    } else {
      lassign [lindex $groups $chosen] group_center members group_points
      set members [concat $members $component]
      set group_points [concat $group_points $points]
      lset groups $chosen [list [centroid $group_points] $members $group_points]
    }
  }
  return $groups
}

# Points split into groups of at most the fanout by halving each group across its longer side at
# the median, so that the groups of a level are alike in size and reach. Gives the group centres and
# the indices of the points in each group.
proc split_points {points fanout} {
  set groups [list [lsearch -all -not -exact $points {}]]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {[llength $group] <= $fanout} {
      lappend done $group
      continue
    }
    set xs [lmap index $group {lindex $points $index 0}]
    set ys [lmap index $group {lindex $points $index 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{points axis a b} {
      expr {[lindex $points $a $axis] < [lindex $points $b $axis] ? -1 : 1}}} $points $axis] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set centers [lmap group $done {centroid [lmap index $group {lindex $points $index}]}]
  return [list $centers $done]
}

proc crossing_buffer {master name location input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# A net takes its driver's name with a suffix, since a netlist may not give a wire and a cell one name.
proc crossing_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  return $net
}

# Buffers of the built trees left without loads, up to the clock muxes
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  return $removed
}

proc build_crossing_branches {} {
  set block [ord::get_db_block]
  set groups [crossing_leaf_groups [crossing_components]]

  # Leaf pairs
  set leaves {}
  set centers {}
  set index 0
  foreach group $groups {
    lassign $group center members
    set counts {sym 0 dsp 0}
    foreach member $members {
      dict incr counts [lindex $member 0]
    }
    set fanout [expr {max([dict get $counts sym], [dict get $counts dsp])}]
    foreach {limit master} $::flow(crossing_leaf_cells) {
      if {$fanout <= $limit} break
    }
    foreach clock {sym dsp} {
      set net [crossing_net crossing_leaf_${clock}_$index]
      foreach member $members {
        lassign $member member_clock pin
        if {$member_clock ne $clock} continue
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        $iterm disconnect
        $iterm connect $net
      }
      dict set leaves $clock $index [list $master $net]
    }
    lappend centers $center
    incr index
  }
  puts "clock: [llength $groups] crossing leaf pairs, [remove_idle_clock_buffers] idle tree buffers removed"

  # Levels of middle pairs over the leaves, up to one hub pair, and the root pair by the muxes.
  # Each level groups the one below by place, at most the middle fanout a group.
  set levels [list $centers]
  set groupings {}
  while {[llength [lindex $levels end]] > 1} {
    set below [lindex $levels end]
    lassign [split_points $below $::flow(crossing_middle_fanout)] above members
    lappend levels $above
    lappend groupings $members
  }
  foreach clock {sym dsp} {
    set mux [clock_mux $clock]
    set mux_net [[$mux findITerm X] getNet]
    set root_net [crossing_net crossing_root_${clock}]
    crossing_buffer $::flow(crossing_root_cell) crossing_root_$clock [instance_center $mux] $mux_net $root_net
    set inputs [list $root_net]
    for {set level [expr {[llength $groupings] - 1}]} {$level >= 0} {incr level -1} {
      set outputs {}
      foreach center [lindex $levels [expr {$level + 1}]] group [lindex $groupings $level] input $inputs {
        set index [llength $outputs]
        set name crossing_middle${level}_${clock}_$index
        set net [crossing_net $name]
        crossing_buffer $::flow(crossing_middle_cell) $name $center $input $net
        foreach member $group {
          dict set feeds $member $net
        }
        lappend outputs $net
      }
      set inputs {}
      for {set member 0} {$member < [llength [lindex $levels $level]]} {incr member} {
        lappend inputs [dict get $feeds $member]
      }
    }
    for {set leaf 0} {$leaf < [llength $centers]} {incr leaf} {
      lassign [dict get $leaves $clock $leaf] master net
      crossing_buffer $master crossing_leaf_${clock}_$leaf [lindex $centers $leaf] [lindex $inputs $leaf] $net
    }
  }
  set middle_centers [concat {*}[lrange $levels 1 end]]
  global_connect
  puts "clock: crossing branches of [llength $middle_centers] middle and [llength $centers] leaf pairs"
}

# Crossing lines: delay cells between each clock mux and its crossing root, the same cells on both
proc crossing_line {clock} {
  set line {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^crossing_line_${clock}_(\\d+)\$" [$inst getName]]} {
      lappend line $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line]
}

proc crossing_branch_pins {} {
  set pins {}
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [string match crossing_leaf_* [$net getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers of a tree that hang on its main branch
proc main_tree_pins {root} {
  set pins {}
  foreach pin [tree_clock_pins $root] {
    if {![string match crossing_leaf_* [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The line grows from the mux end, one cell on each branch at a time, while a cell brings the mean of
# the crossing registers closer to the target. Every cell of the list is tried in both lines at once,
# and the pair before it is chosen again with it, as in size_delay_line, so that the line can end
# close to the target instead of past it.
proc size_crossing_lines {target {estimate 1}} {
  set cells $::flow(delay_line_cells)
  set pins [crossing_branch_pins]
  set error [expr {$target - [mean_arrival $pins]}]
  while {$error > $::flow(delay_line_tolerance)} {
    set count [llength [crossing_line sym]]
    set previous {}
    set buffers {}
    foreach clock {sym dsp} {
      set first [expr {$count ? [lindex [crossing_line $clock] 0] : [[ord::get_db_block] findInst crossing_root_$clock]}]
      if {$count} {
        lappend previous $first
      }
      lassign [instance_center [clock_mux $clock]] x y
      set location [list $x [expr {$y + $::flow(crossing_line_offset)}]]
      unset_dont_touch [get_cells [$first getName]]
      lappend buffers [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$first getName]/A] \
                         -location $location -buffer_name [format "crossing_line_%s_%02d" $clock [expr {99 - $count}]] \
                         -net_name [format "crossing_line_%s_%02d_net" $clock [expr {99 - $count}]]]
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    set previous_master [expr {$count ? [[[lindex $previous 0] getMaster] getName] : ""}]
    set previous_choices [expr {$count ? $cells : [list ""]}]
    set best ""
    set best_error $error
    set best_short 0
    foreach previous_cell $previous_choices {
      foreach inst $previous {
        replace_cell [get_cells [$inst getName]] $previous_cell
      }
      foreach cell $cells {
        foreach buffer $buffers {
          replace_cell $buffer $cell
        }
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
    foreach inst $previous {
      replace_cell [get_cells [$inst getName]] $previous_master
    }
    if {$best eq ""} {
      remove_buffers $buffers
      foreach inst $previous {
        set_dont_touch [get_cells [$inst getName]]
      }
      if {$count == 0} {
        foreach clock {sym dsp} {
          set_dont_touch [get_cells crossing_root_$clock]
        }
      }
      break
    }
    lassign $best previous_cell cell
    foreach inst $previous {
      if {$previous_cell ne ""} {
        replace_cell [get_cells [$inst getName]] $previous_cell
      }
      set_dont_touch [get_cells [$inst getName]]
    }
    if {$count == 0} {
      foreach clock {sym dsp} {
        set_dont_touch [get_cells crossing_root_$clock]
      }
    }
    foreach buffer $buffers {
      replace_cell $buffer $cell
      set_dont_touch $buffer
    }
    set error $best_error
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  puts [format "clock: crossing lines of %s, mean arrival %.3f ns against %.3f" \
    [lmap inst [crossing_line sym] {[$inst getMaster] getName}] [mean_arrival $pins] $target]
}

# Branch cells and nets are left alone by timing repair
proc protect_crossing_branches {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match crossing_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string match crossing_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Worst pair, tree means and spreads
proc crossing_summary {tag} {
  set worst 0.0
  set worst_pair ""
  foreach pair [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]] {
    lassign $pair launch capture
    set offset [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pair "[get_full_name $launch] to [get_full_name $capture]"
    }
  }
  puts [format "%s: worst crossing pair %.3f ns, %s" $tag $worst $worst_pair]
  foreach root {dsp sym ring} {
    set pins [tree_clock_pins $root]
    puts [format "%s: %s tree mean %.3f ns, spread %.3f ns" $tag $root [mean_arrival $pins] [spread $pins]]
  }
  set pins [crossing_branch_pins]
  if {[llength $pins]} {
    puts [format "%s: crossing branches mean %.3f ns, spread %.3f ns" $tag [mean_arrival $pins] [spread $pins]]
  }
  return $worst
}

# Branch pairs balanced: level by level from the top, each pair takes the cell, the same on both
# clocks, that brings its registers closest to the earliest arrival that every pair of the level can
# reach. On the leaves the slew at the registers must stay within the tree's aim.
# Register clock pins below a branch buffer, both clocks' copies
proc branch_pins {name} {
  set pins {}
  foreach clock {sym dsp} {
    set pending [list [string map [list _sym_ _${clock}_] $name]]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [[[[[ord::get_db_block] findInst $current] findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match crossing_* [$inst getName]]} {
          lappend pending [$inst getName]
        } else {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

proc worst_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

proc balance_level {level {estimate 1}} {
  set block [ord::get_db_block]
  set pairs {}
  for {set index 0} {[$block findInst crossing_${level}_sym_$index] ne "NULL"} {incr index} {
    lappend pairs $index
  }
  if {[llength $pairs] < 2} {
    return
  }
  # Slew is judged at the registers only on the leaves, which buffer the levels above again.
  set slew_limit [expr {$level eq "leaf" ? $::flow(clock_slew) : 1e9}]

  # Arrival of each pair with every cell whose slew at the registers stays within the aim
  set choices {}
  foreach index $pairs {
    set pins [branch_pins crossing_${level}_sym_$index]
    set buffers [list [get_cells crossing_${level}_sym_$index] [get_cells crossing_${level}_dsp_$index]]
    foreach buffer $buffers {
      unset_dont_touch $buffer
    }
    set kept [get_property [lindex $buffers 0] ref_name]
    set options [list $kept [mean_arrival $pins]]
    foreach cell $::flow(crossing_balance_cells) {
      foreach buffer $buffers {
        replace_cell $buffer $cell
      }
      if {$estimate} {
        estimate_parasitics -placement
      }
      if {[worst_slew $pins] <= $slew_limit} {
        lappend options $cell [mean_arrival $pins]
      }
    }
    foreach buffer $buffers {
      replace_cell $buffer $kept
    }
    dict set choices $index $options
  }

  # The target is the earliest arrival that every pair can reach, or half-way where the ranges miss
  set earliest_end ""
  set latest_start ""
  dict for {index options} $choices {
    set arrivals [dict values $options]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set earliest_end [expr {$earliest_end eq "" ? $high : min($earliest_end, $high)}]
    set latest_start [expr {$latest_start eq "" ? $low : max($latest_start, $low)}]
  }
  set target [expr {$earliest_end >= $latest_start ? $latest_start : ($earliest_end + $latest_start) / 2.0}]
  dict for {index options} $choices {
    set best ""
    foreach {cell arrival} $options {
      if {$best eq "" || abs($arrival - $target) < $best_error} {
        set best $cell
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    foreach clock {sym dsp} {
      replace_cell [get_cells crossing_${level}_${clock}_$index] $best
      set_dont_touch [get_cells crossing_${level}_${clock}_$index]
    }
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  set pins [crossing_branch_pins]
  puts [format "clock: crossing %s pairs balanced to %.3f ns, branch mean %.3f ns, spread %.3f ns" $level $target \
    [mean_arrival $pins] [spread $pins]]
}

proc balance_crossing_branches {{estimate 1}} {
  set block [ord::get_db_block]
  for {set level 0} {[$block findInst crossing_middle${level}_sym_0] ne "NULL"} {incr level} {}
  for {incr level -1} {$level >= 0} {incr level -1} {
    balance_level middle$level $estimate
  }
  balance_level leaf $estimate
}

# Root evening
# The two muxes drive different loads, so the branches start a few tens of ps apart. The root cells are
# the one place where the branches may differ: each clock's root takes the cell of the list that gives
# the smallest worst offset over all pairs.
proc worst_pair_offset {} {
  set worst 0.0
  foreach pair [concat [crossing_pairs clk_sym clk_dsp] [crossing_pairs clk_dsp clk_sym]] {
    lassign $pair launch capture
    set worst [expr {max($worst, abs([get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]))}]
  }
  return $worst
}

proc even_crossing_roots {{estimate 1}} {
  set roots [list [get_cells crossing_root_sym] [get_cells crossing_root_dsp]]
  foreach root $roots {
    unset_dont_touch $root
  }
  set kept [lmap root $roots {get_property $root ref_name}]
  set start [worst_pair_offset]
  set best $start
  foreach sym_cell $::flow(crossing_root_cells) {
    foreach dsp_cell $::flow(crossing_root_cells) {
      replace_cell [lindex $roots 0] $sym_cell
      replace_cell [lindex $roots 1] $dsp_cell
      if {$estimate} {
        estimate_parasitics -placement
      }
      set worst [worst_pair_offset]
      if {$worst < $best - 0.001} {
        set best $worst
        set kept [list $sym_cell $dsp_cell]
      }
    }
  }
  foreach root $roots cell $kept {
    replace_cell $root $cell
    set_dont_touch $root
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  puts [format "clock: crossing roots %s, worst pair from %.3f to %.3f ns" $kept $start $best]
}
