# Hand-off views read back by the router's database and the timer, one part a session

set views [file normalize $::env(HANDOFF_DIR)]
set part $::env(HANDOFF_PART)
set top murter_rft
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set corner_libs {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set_thread_count 4

# Ports with budgets against a functional clock. Resets and scan ports carry only bounds, which the
# timing model turns into checks of another kind, so they are left out of the comparison.
set interface_inputs {cap_valid cap_start cap_err[*] cap_tx[*] tap_ack tap_rdata[*] ring_in_ctrl[*] ring_in_data}
set interface_outputs {tap_req tap_we tap_addr[*] tap_wdata[*] ring_out_ctrl[*] ring_out_data}

set out [open [file join $::env(HANDOFF_OUT) $part.tsv] w]
proc record {args} {
  puts $::out [join $args \t]
}

proc view_file {name} {
  set path [file join $::views $name]
  if {![file readable $path]} {
    error "hand-off view $name is missing"
  }
  return $path
}

proc micron {value} {
  return [format %.3f [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]]
}

# check_setup, one warning and its objects a row
proc record_setup {scope} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count kind]} {
      record setup $scope $kind count $count
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$kind ne "" && [string match "  *" $line]} {
      record setup $scope $kind object [string trim $line]
    } else {
      error "check_setup line not understood: $line"
    }
  }
  record setup $scope done
}

# Driver named by the annotation report: tie cell, unloaded output or loaded output
proc driver_kind {name} {
  set name [string map {\\ {}} $name]
  set split [string last / $name]
  if {$split < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "annotation report names no port or pin: $name"
    }
    return [net_kind [$bterm getNet]]
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "annotation report names no instance: $name"
  }
  if {[string match *__conb_* [[$inst getMaster] getName]]} {
    return tie
  }
  return [net_kind [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]]
}

proc net_kind {net} {
  if {$net eq "NULL"} {
    return unloaded
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return loaded
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return loaded
    }
  }
  return unloaded
}

# Worst slack of a scene, optionally only from or to some ports
proc worst_slack {scene kind args} {
  set paths [find_timing_paths -scenes $scene -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list none none]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# The annotation report covers only the first scene, so each corner's netlist and parasitics are
# read in a session of their own, with both modes.
if {[regexp {^design_(ss|tt|ff)$} $part -> corner]} {
  set lib [dict get $corner_libs $corner]

  # Netlist into the router's database
  read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_lef [view_file $sram.lef]
  read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib.lib
  read_liberty [view_file ${sram}_$lib.lib]
  read_verilog [view_file $top.v]
  link_design $top

  set block [ord::get_db_block]
  set counts [dict create instances 0 timed 0 physical 0 sram 0 scan_flops 0]
  set physical [dict create]
  foreach inst [$block getInsts] {
    dict incr counts instances
    set master [$inst getMaster]
    if {[$master getName] eq $sram} {
      dict incr counts sram
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      dict incr counts scan_flops
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]]} {
      dict incr counts timed
    } else {
      dict incr counts physical
      dict incr physical [$master getName]
    }
  }
  dict for {key value} $counts {
    record netlist $key $value
  }
  dict for {name count} $physical {
    record physical $name $count
  }
  record netlist nets [llength [$block getNets]]
  foreach bterm [$block getBTerms] {
    record port [$bterm getName] [string tolower [$bterm getIoType]]
  }

  # Both modes on the corner's parasitics
  read_spef -name $corner [view_file ${top}_$lib.spef]
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    define_scene ${corner}_$mode -mode $mode -liberty [list sky130_fd_sc_hd__$lib ${sram}_$lib] -spef $corner
  }

  # The shift SDC sources constraints/clock_reference.tcl by a relative path, so it is read from
  # the hand-off folder, as the chip team would.
  cd $views
  read_sdc -mode func [view_file $top.func.sdc]
  read_sdc -mode shift [view_file $top.shift.sdc]
  foreach mode {func shift} {
    set_mode $mode
    record clocks $mode [llength [all_clocks]]
    record_setup $mode
  }
  set_mode func

  # Drivers without parasitics, other than tie cells and outputs that drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> none]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no counts in the parasitic annotation report"
  }
  set section ""
  set listed 0
  set tally [dict create tie 0 unloaded 0 loaded 0 partial 0]
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers." $name]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers." $name]} {
      set section none
    } elseif {$name eq ""} {
      continue
    } elseif {$section eq ""} {
      error "annotation report line not understood: $line"
    } elseif {$section eq "partial"} {
      dict incr tally partial
      record unannotated $corner partial $name
    } else {
      incr listed
      set kind [driver_kind $name]
      dict incr tally $kind
      if {$kind eq "loaded"} {
        record unannotated $corner loaded $name
      }
    }
  }
  if {$listed != $none || [dict get $tally partial] != $partial} {
    error "annotation report lists $listed of $none drivers"
  }
  dict for {key value} $tally {
    record spef $corner $key $value
  }

  # Worst slack of both modes, and of the port paths that the block's timing model stands for
  foreach mode {func shift} {
    foreach kind {max min} {
      record slack ${corner}_$mode $kind {*}[worst_slack ${corner}_$mode $kind]
    }
  }
  foreach kind {max min} {
    record ports $corner $kind inputs {*}[worst_slack ${corner}_func $kind -from [get_ports $interface_inputs]]
    record ports $corner $kind outputs {*}[worst_slack ${corner}_func $kind -to [get_ports $interface_outputs]]
  }

} elseif {$part eq "abstract"} {
  # Abstract into the router's database
  read_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_lef [view_file $sram.lef]
  read_lef [view_file $top.lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "$top.lef has no macro $top"
  }
  record lef class [$master getType]
  record lef size [micron [$master getWidth]] [micron [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    record pin [$mterm getName] [string tolower [$mterm getSigType]] [string tolower [$mterm getIoType]] \
      [llength $layers] [lsort -unique $layers]
  }
  foreach box [$master getObstructions] {
    record obstruction [[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]] \
      [micron [$box xMax]] [micron [$box yMax]]
  }

  # Timing models into the timer, one corner each
  define_corners {*}[dict keys $corner_libs]
  foreach {corner lib} $corner_libs {
    read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib.lib
    read_liberty -corner $corner [view_file ${sram}_$lib.lib]
    read_liberty -corner $corner [view_file ${top}_$lib.lib]
    set cell [get_lib_cells ${top}_$lib/$top]
    if {$cell eq ""} {
      error "${top}_$lib.lib has no cell $top"
    }
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [regsub {\[\d+\]$} [[$arc_set to] name] {[*]}]
      dict incr arcs [list $from $to [$arc_set role]]
    }
    dict for {key count} $arcs {
      record arcs $corner {*}$key $count
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      record lib_pin $corner [get_name $pin] [get_property $pin direction]
    }
  }

  # The block as one cell under a top of the same ports, timed with the func SDC
  set buses [dict create]
  foreach pin [get_lib_pins -of_objects [get_lib_cells ${top}_[dict get $corner_libs ss]/$top]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> name bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $buses $name]} {
        set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
      }
      dict set buses $name [list $direction $width]
    } else {
      dict set buses [get_name $pin] [list $direction 0]
    }
  }
  if {[dict size $buses] == 0} {
    error "the timing model of $top has no signal pins"
  }
  set wrapper [file join $::env(HANDOFF_OUT) ${top}_top.v]
  set stream [open $wrapper w]
  puts $stream "module ${top}_top ([join [dict keys $buses] {, }]);"
  dict for {name spec} $buses {
    lassign $spec direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  $direction $range$name;"
  }
  puts $stream "  $top u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${top}_top

  set ::clock_tree_built 1
  read_sdc [view_file $top.func.sdc]
  record_setup model
  foreach {corner lib} $corner_libs {
    foreach kind {max min} {
      record ports $corner $kind inputs {*}[worst_slack $corner $kind -from [get_ports $interface_inputs]]
      record ports $corner $kind outputs {*}[worst_slack $corner $kind -to [get_ports $interface_outputs]]
    }
  }

} else {
  error "no part $part"
}

record done $part
close $out
puts "handoff-views $part done"
