# Functional ECO, netlist patch: the changed registers' cones from the resynthesized design are built into
# the released routed layout, the old cones swept, new flops stitched into chains and only new cells legalized

set ::env(FLOW_STEP) eco_patch
source [file join [file dirname [info script]] scan.tcl]
source $flow_dir/eco_settings.tcl

read_db $::env(FLOW_ECO_START)
source $::env(FLOW_ECO_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]
proc step_done {label} {
  puts "eco: $label done after [expr {[clock seconds] - $::start_time}] s"
}
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(FLOW_ECO_PREFIX)
array set twin $scan_twins

# Netlist names as the database holds them: brackets inside a name are escaped, a port's bus bit is not
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer has one signal input A and one output X
proc is_buffer {inst} {
  set pins [lsort [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : [[$iterm getMTerm] getName]}}]]
  return [expr {$pins eq {A X}}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# An input port's net after the buffers that layout put in front of its logic (port and hold buffers)
proc port_logic_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while 1 {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set net [pin_net [[lindex $loads 0] getInst] X]
  }
  return $net
}

proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
      }
      return $net
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: cone leaf $name is not in the layout"
      }
      return [pin_net $inst $pin]
    }
    port {
      return [port_logic_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

proc scan_master {master} {
  if {![info exists ::twin($master)]} {
    error "eco: register cell $master has no scan twin"
  }
  return [$::db findMaster $::twin($master)]
}

# Changed registers
# A register whose cell kind changed (an enable flop for a plain one) is made anew under its name in
# the same place. Its old data and enable nets are kept for the sweep.
set added_cells {}
set replaced_cells {}
set removed_cells {}
set swept_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name master pins
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: changed register $name is not in the layout"
  }
  # A size that repair chose is kept, so only a change of kind replaces the cell.
  set wanted [scan_master $master]
  if {[regsub {_[0-9]+$} [[$inst getMaster] getName] ""] ne [regsub {_[0-9]+$} [$wanted getName] ""]} {
    set keep {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        if {$pin in {D DE}} {
          lappend swept_nets [$iterm getNet]
        } else {
          lappend keep $pin [$iterm getNet]
        }
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set db_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $wanted $db_name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    foreach {pin net} $keep {
      [$inst findITerm $pin] connect $net
    }
    lappend replaced_cells $db_name
  } else {
    foreach pin {D DE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend swept_nets [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

step_done "changed registers"

# New registers, scan twins of what synthesis chose
set new_registers {}
foreach entry $eco_added_registers {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
  lappend added_cells [$inst getName]
  lappend new_registers [list $inst $pins]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "out"} {
      set net_name [db_name [lindex $reference 1]]
      if {[$block findNet $net_name] ne "NULL"} {
        error "eco: the layout already has a net $net_name"
      }
      [$inst findITerm $pin] connect [odb::dbNet_create $block $net_name]
    }
  }
}

# Cone cells, then the data pins of every changed and new register
foreach entry $eco_cone_cells {
  lassign $entry name master pins
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  lappend added_cells [$inst getName]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}
foreach entry $eco_changed_registers {
  lassign $entry name master pins
  set inst [find_inst $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}
foreach entry $new_registers {
  lassign $entry inst pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] ni {out near}} {
      [$inst findITerm $pin] connect [resolve $reference]
    }
  }
}

step_done "cones"

# Sweep
# Cells left driving nothing are removed, back through the old cones, with the diodes of their nets.
# Registers, clock cells, ties of other loads and the macros are never swept.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match *clkp* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [signal_loads $net]] || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

set touched_nets [lmap net $swept_nets {$net getName}]
set pending [lsort -unique $swept_nets]
set destroyed {}
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[dict exists $destroyed $net]} continue
    if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![sweepable $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ne $net} {
          lappend next [$input getNet]
        }
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
          lappend touched_nets [[$other getNet] getName]
        }
      }
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] == 0} {
      foreach iterm [$net getITerms] {
        lappend removed_cells [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
      dict set destroyed $net 1
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

step_done "sweep"

# Places of new cells
# Each new cell starts at the middle of the placed cells it connects to, in rounds, since some connect
# only to other new cells at first. Legalization then moves only these.
proc place_near_connections {names} {
  set block [ord::get_db_block]
  set unplaced [lmap name $names {$block findInst $name}]
  while {[llength $unplaced]} {
    set left {}
    set moved {}
    foreach inst $unplaced {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        lappend left $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lappend moved [list $inst $x $y]
    }
    foreach entry $moved {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $moved] == 0} {
      error "eco: [llength $left] new cells connect to no placed cell"
    }
    set unplaced $left
  }
}
place_near_connections $added_cells

step_done "first places"

# Legal places for the new and replaced cells alone
proc legalize_new {names} {
  set block [ord::get_db_block]
  set moving {}
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters $::flow(tie_cell) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fill comes out for the ECO and goes back in the route stage. Fill cells are named by row and site, so
# only those where cells changed differ from the release's.
set moving [concat $added_cells $replaced_cells]
remove_fillers
legalize_new $moving
global_connect
step_done "legalization"

# Tree pins of new registers, from their legal places
# Clock and reset take the leaf net of the nearest existing register of the same net in synthesis.
# Registers on the crossing branches are left out, since those branches are mirrored pairs.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc on_crossing_branch {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match crossing_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest {inst names pin} {
  set best ""
  set best_distance 0
  foreach name $names {
    set other [find_inst $name]
    if {$other eq "NULL" || [on_crossing_branch $other]} continue
    set iterm [$other findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set gap [distance $inst $other]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no existing register near [$inst getName]"
  }
  return $best
}

foreach entry $new_registers {
  lassign $entry inst pins
  foreach {pin reference} $pins {
    if {[lindex $reference 0] ne "near"} continue
    set other [nearest $inst [lindex $reference 1] $pin]
    [$inst findITerm $pin] connect [[$other findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      puts "eco: [$inst getName] clocked from [[[$other findITerm CLK] getNet] getName] of [$other getName]"
    }
  }
}

step_done "tree pins"

# Scan
# A new flop goes into the chain after the nearest flop of its own clock net whose chain successor is on
# that net too, so no chain changes tree there. No synchronizer first stage gets a second load.
set stitched {}
foreach entry $new_registers {
  lassign $entry inst pins
  set names [lindex [dict get $pins CLK] 1]
  set members {}
  foreach name $names {
    dict set members [db_name $name] 1
  }
  set candidates {}
  foreach name $names {
    set other [find_inst $name]
    if {$other eq "NULL" || [$other findITerm SCD] eq "NULL" || [is_first_stage [$other getName]]} continue
    lappend candidates [list [distance $inst $other] $other]
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set launch [lindex $candidate 1]
    set q [[$launch findITerm Q] getNet]
    set successor ""
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $members [[$iterm getInst] getName]]} {
        set successor $iterm
      }
    }
    if {$successor eq ""} continue
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $q
    [$inst findITerm SCE] connect [[$launch findITerm SCE] getNet]
    lappend stitched "[$inst getName] after [$launch getName]"
    set done 1
    break
  }
  if {!$done} {
    error "eco: no chain place for [$inst getName]"
  }
}
puts "eco: [llength $stitched] new flops stitched"

step_done "scan"


# Chains as they now run, from each scan output back to its input, in the stitch log's format
for {set chain 0} {$chain < $::flow(scan_chains)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set input [$block findBTerm "scan_in\[$chain\]"]
  while {[$net getName] ne [[$input getNet] getName]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: chain $chain breaks at net [$net getName]"
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      lappend flops [$driver getName]
      set net [[$driver findITerm SCD] getNet]
    } elseif {[$driver findITerm GATE_N] ne "NULL"} {
      set net [[$driver findITerm D] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "eco: chain $chain passes through [$driver getName]"
    }
  }
  puts [format "scan: chain %d has %d flops from %s to %s" $chain [llength $flops] [lindex $flops end] [lindex $flops 0]]
}

# Change lists for the records and the sign-off configuration's exceptions
set file [open $::env(FLOW_BUILD)/eco_patch_changes.txt w]
foreach {kind names} [list added $added_cells replaced $replaced_cells removed $removed_cells \
    stitched $stitched net [lsort -unique $touched_nets]] {
  foreach name $names {
    puts $file "$kind $name"
  }
}
close $file
puts "eco: [llength $added_cells] cells added, [llength $replaced_cells] registers replaced, [llength $removed_cells] cells removed"
save_stage 1_patch
