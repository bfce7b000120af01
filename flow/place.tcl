# Placement: global placement with chain stitching, then detailed placement

source [file join [file dirname [info script]] scan.tcl]

if {$::env(FLOW_STEP) eq "global"} {
  load_stage 2_scan
  read_constraints
  set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1

  # Crossing cluster
  # Both ends of every clk_sym/clk_dsp crossing are placed in one region at the core centre, so that
  # the mirrored clock branches that reach them stay short and alike (build_crossing_branches in
  # clocks.tcl). The free-running registers share those branches and join them. The region is sized
  # for the registers at the cluster density and is open to other cells.
  source $flow_dir/clocks.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  foreach component [crossing_components] {
    foreach member $component {
      lappend members [$block findInst [file dirname [lindex $member 1]]]
    }
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set height [expr {sqrt($area / $::flow(crossing_cluster_density) / $::flow(crossing_cluster_aspect))}]
  set width [expr {$height * $::flow(crossing_cluster_aspect)}]
  set core [$block getCoreArea]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set region [odb::dbRegion_create $block crossing_cluster]
  odb::dbBox_create $region [expr {int(($center_x - $width / 2.0) * $dbu)}] [expr {int(($center_y - $height / 2.0) * $dbu)}] \
    [expr {int(($center_x + $width / 2.0) * $dbu)}] [expr {int(($center_y + $height / 2.0) * $dbu)}]
  set group [odb::dbGroup_create $region crossing_cluster]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: %d crossing and %d free-running registers in a %.0f x %.0f um region at (%.0f, %.0f)" \
    [expr {[llength $members] - $::free_running_count}] $::free_running_count $width $height $center_x $center_y]

  # Global placement
  # Timing-driven, with no repair inside the placer: the scan nets are not stitched yet.
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $::flow(place_density) \
    -pad_left $::flow(place_padding) -pad_right $::flow(place_padding) -random_seed $::flow(seed)

  # Chains and scan enable
  stitch_scan_chains
  buffer_scan_enable
  global_connect

  # Constraint checks
  estimate_parasitics -placement
  sta::redirect_file_begin $build_dir/3_global_check_setup.rpt
  check_setup -verbose
  report_checks -unconstrained -path_delay max -group_path_count 1 -format end
  sta::redirect_file_end

  save_stage 3_global
}

if {$::env(FLOW_STEP) eq "detail"} {
  load_stage 3_spares
  read_constraints
  source $flow_dir/clocks.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SRAM read registers beside their pins
  # A macro data output drives at most 0.0276 pF, so every register that it drives is moved in front of
  # its pin, just outside the macro, before repair. Left to the placer, the port 1 read registers of
  # u_tap_sram stood by the engine and their 32 wires ran round the macro through 39 buffers (run 40).
  set moved_reads 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
      macro_x0 macro_y0 macro_x1 macro_y1
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set pin_x [expr {$pin_x / double($dbu)}]
      set pin_y [expr {$pin_y / double($dbu)}]
      set edges [list [expr {$pin_x - $macro_x0}] [expr {$macro_x1 - $pin_x}] [expr {$pin_y - $macro_y0}] [expr {$macro_y1 - $pin_y}]]
      set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      set target [lindex [list [list [expr {$macro_x0 - 5.0}] $pin_y] [list [expr {$macro_x1 + 5.0}] $pin_y] \
        [list $pin_x [expr {$macro_y0 - 5.0}]] [list $pin_x [expr {$macro_y1 + 5.0}]]] $nearest]
      foreach load [$net getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || [[$register getMaster] findMTerm CLK] eq "NULL"} {
          continue
        }
        if {[manhattan [instance_center $register] $target] > $::flow(tie_margin)} {
          $register setLocation [expr {int([lindex $target 0] * $dbu)}] [expr {int([lindex $target 1] * $dbu)}]
          incr moved_reads
        }
      }
    }
  }
  puts "place: $moved_reads SRAM read registers moved in front of their pins"

  estimate_parasitics -placement

  # Input buffers
  # Every input gets a buffer at its pin, so that no long wire hangs on a port without a driver's
  # diffusion. scan_clk is not a clock in this SDC, so it gets one too.
  buffer_ports -inputs

  # Electrical repair
  # scan_mode is held by case analysis in both modes, but still drives the clock muxes, the reset
  # bypass and the SRAM selects, so its net is buffered too.
  repair_design -case_ports

  # scan_en is also every clock gate's test enable. Later timing repair would hang a gate straight
  # on the pin to gain shift slack, and every input needs a buffer at its pin, so the pin's net stays
  # as it is from here on.
  set_dont_touch [get_nets -of_objects [get_ports scan_en]]

  # Setup repair with ideal clocks
  repair_timing -setup -skip_pin_swap

  # Tie cells beside their loads
  # Global placement leaves a tie cell where it fell, however far its loads were drawn (one tie of the
  # 112-lane grade stood 360 um from its register, and its wire broke the antenna rule, run 39). A tie
  # more than the tie margin from the centre of its loads is moved there before legalization.
  set moved_ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::flow(tie_cell)} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend points [instance_center [$load getInst]]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set target [centroid $points]
    if {[manhattan [instance_center $inst] $target] > $::flow(tie_margin)} {
      $inst setLocation [expr {int([lindex $target 0] * $dbu)}] [expr {int([lindex $target 1] * $dbu)}]
      incr moved_ties
    }
  }
  puts "place: $moved_ties tie cells moved beside their loads"

  # Legal placement
  set_placement_padding -masters $::flow(padded_cells) -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # Reports
  estimate_parasitics -placement
  sta::redirect_file_begin $build_dir/4_detail_timing.rpt
  foreach clock {clk_dsp clk_sym clk_ring} {
    puts "== worst setup paths of $clock"
    report_checks -path_delay max -to [all_registers -clock $clock] -group_path_count 3 -fields {fanout cap slew} -digits 3
  }
  report_checks -path_delay max -group_path_count 5 -format end
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  puts "== power at tt, default activity (an estimate without a workload)"
  report_power -corner tt
  sta::redirect_file_end

  save_stage 4_detail
}
