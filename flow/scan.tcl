# Scan insertion: flop swap after the floorplan, chain stitching after global placement

source [file join [file dirname [info script]] setup.tcl]

set scan_twins {
  sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2  sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4  sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1  sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2  sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4  sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1  sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2  sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4  sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrbp_1  sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2  sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfxbp_1  sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2  sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# The SRAM wrappers' read registers capture a deselected macro in scan mode, so they stay out of the chains.
set scan_exclude {u_err_sram* u_tx_sram* u_tap_sram*}

# First stages of synchronizers, where no chain may end
set first_stage_patterns {first_stage {u_reset_sync_[a-z]+\.stage\\?\[0\\?\]}}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net $block scan_en]
  array set twin $::scan_twins
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    if {[excluded [$inst getName]]} {
      incr kept
      continue
    }
    # The scan twin has two more pins, which swapMaster refuses, so the flop is made anew under its own name.
    set scan_master [$db findMaster $twin($master)]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
  }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match *clkp* [$master getName]]
        && ![excluded [$inst getName]]} {
      lappend unknown "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $unknown]} {
    error "flops without a scan twin: [lrange $unknown 0 9]"
  }
  puts "scan: $swapped flops swapped to scan twins, $kept SRAM wrapper flops left out"
}

# Clock tree of a register: the clock mux at the root of its tree, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set inst [$driver getInst]
    if {[string match *u_clock_mux_* [$inst getName]]} {
      regexp {u_clock_mux_([a-z]+)} [$inst getName] -> root
      return $root
    }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  error "no clock root found for [[$iterm getInst] getName]"
}

proc is_first_stage {name} {
  foreach pattern $::first_stage_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

proc tie_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::flow(scan_chains)
  set lockup_master [$db findMaster $::flow(lockup_cell)]

  # Scan flops by tree, then in a serpentine over 100 um bands
  set band [expr {100 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list [lsearch {ring sym dsp} $root] $row $key $inst $root]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  puts "scan: $total scan flops in $chains chains"

  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $flops $first $last]

    # A chain never ends on a synchronizer's first stage: swap that flop one place up
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [is_first_stage [[lindex $members $end 3] getName]]} {
      set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
      incr end -1
    }
    if {[is_first_stage [[lindex $members end 3] getName]]} {
      error "chain $chain ends on a synchronizer first stage"
    }

    # Nor does a lockup latch follow a first stage, since the latch's data pin is a second load
    # on the stage, which sign-off's synchronizer check counts. The first stage trades places
    # with the nearest other flop of its tree.
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set root [lindex $members $index 4]
      if {$root eq [lindex $members [expr {$index + 1}] 4]} continue
      if {![is_first_stage [[lindex $members $index 3] getName]]} continue
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        if {[lindex $members $other 4] ne $root} {
          set other -1
          break
        }
        if {![is_first_stage [[lindex $members $other 3] getName]]} break
      }
      if {$other < 0} {
        error "chain $chain changes tree after a synchronizer first stage"
      }
      set stage [lindex $members $index]
      lset members $index [lindex $members $other]
      lset members $other $stage
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    set previous_root ""
    set previous_clock ""
    foreach member $members {
      lassign $member order row key inst root
      if {$previous_root ne "" && $root ne $previous_root} {
        # Lockup latch on the launching tree, open while its clock is low
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $previous_clock
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $latch_net
        set previous $latch_net
        incr lockups
      }
      [$inst findITerm SCD] connect $previous
      set previous [q_net $block $inst]
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # Scan output: drop the RTL's tie-off and hand the port to the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[[$driver getMaster] getName] eq $::flow(tie_cell) && ![tie_in_use $driver]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    set tail_net $previous
    if {[llength [$tail_net getBTerms]] > 0} {
      error "chain $chain ends on a net that already drives a port"
    }
    $out_port connect $tail_net
    puts [format "scan: chain %d has %d flops from %s to %s" $chain [llength $members] \
      [[lindex $members 0 3] getName] [[lindex $members end 3] getName]]
  }
  puts "scan: $lockups lockup latches"
}

# Buffer tree on scan_en, clustered by location
proc buffer_scan_enable {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $::flow(scan_en_buffer)]
  set fanout $::flow(scan_en_fanout)
  set root [port_net $block scan_en]
  set sinks [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set level 0
  while {[llength $sinks] > $fanout} {
    set placed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend placed [list [expr {$y / 200000}] [expr {($y / 200000) % 2 ? -$x : $x}] $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set placed [lsort -integer -index 0 $placed]
    set drivers {}
    for {set start 0} {$start < [llength $placed]} {incr start $fanout} {
      set group [lrange $placed $start [expr {$start + $fanout - 1}]]
      set name "scan_en_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_x"]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry band key iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend drivers [$buffer findITerm A]
    }
    puts "scan: scan_en tree level $level has [llength $drivers] buffers"
    set sinks $drivers
    incr level
  }
}

if {$::env(FLOW_STEP) eq "scan"} {
  load_stage 1_floorplan
  read_constraints
  swap_scan_flops
  global_connect
  save_stage 2_scan
}
