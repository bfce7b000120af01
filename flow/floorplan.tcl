# Floorplan: outline, SRAM placement, pins, taps, power grid and blockages

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_verilog $::env(FLOW_NETLIST)
link_design murter_rft
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster $::flow(sram_master)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel $::flow(channel)

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d SRAMs, standard-cell area %.0f um2, macro area %.0f um2" [llength $srams] $cell_area $macro_area]
if {[llength $srams] != 7} {
  error "expected 7 SRAM instances of $::flow(sram_master), found [llength $srams]"
}

# Core size
# The outline is frozen: the chip has placed the block and feeds its grid at the strap ends, so the
# core is the settings' size, which (cell area + SRAM area) / utilization at 1.5:1 gave the baseline
# layout of release 1.2. The utilization that it gives this netlist is printed for the check.
set core_width $::flow(core_width)
set core_height $::flow(core_height)
puts [format "floorplan: core %.2f x %.2f um, %.1f%% of it cells and SRAMs" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tie-off bands
# Every SRAM keeps a band of rows between its port-1 edges and the core edge, so that the tie cells
# of csb1 and clk1 sit beside their pins. Flush with the core edge, those tie wires ran up to 420 um
# through the die margin and broke the antenna rule. The band is whole rows and whole sites, and at
# least as wide as the tie-off margin, since rows under 14 um get no taps.
set row_height 2.72
set site_width 0.46
set band_x [expr {ceil($::flow(tie_margin) / $site_width - 1e-6) * $site_width}]
set band_y [expr {ceil($::flow(tie_margin) / $row_height - 1e-6) * $row_height}]

# The south row needs two upright SRAMs, two flat ones, three channels and two bands.
set south_row [expr {2 * ($sram_width + $sram_height) + 3 * $channel + 2 * $band_x}]
if {$core_width < $south_row} {
  error [format "core width %.1f um is less than the south row's %.1f um" $core_width $south_row]
}
if {$core_height < $sram_width + $channel + $sram_height + 2 * $band_y} {
  error [format "core height %.1f um leaves no band above the upright SRAMs" $core_height]
}

# Rows
# The core corner snaps to the site grid and the height to whole rows.
set core_bottom [expr {ceil($::flow(die_margin) / $row_height) * $row_height}]
set best_rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$best_rows * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_left [expr {ceil($::flow(die_margin) / $site_width) * $site_width}]
set die_width [expr {$core_left + $core_width + $::flow(die_margin)}]
set die_height [expr {$core_bottom + $core_height + $::flow(die_margin)}]

initialize_floorplan -site $::flow(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
make_tracks

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um, %d rows" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $die_width $die_height $best_rows]

# SRAM placement
# North row: port 0 faces south into the band, the control pins of tx_sram0 and tx_sram1 share the channel between them.
# South row: flat SRAMs face north either side of the clock channel, the upright corner SRAMs face the band to east, west and north.
set middle [expr {($x0 + $x1) / 2.0}]
set west [expr {$x0 + $band_x}]
set east [expr {$x1 - $band_x}]
set south_y [expr {$y0 + $band_y}]
set north_y [expr {$y1 - $band_y - $sram_height}]
set north_gap [expr {($east - $west - 3 * $sram_width) / 2.0}]
set placements [list \
  u_tx_sram0  MY $west $north_y \
  u_tx_sram1  R0 [expr {$west + $sram_width + $north_gap}] $north_y \
  u_tap_sram  R0 [expr {$east - $sram_width}] $north_y \
  u_err_sram0 MYR90 $west $south_y \
  u_err_sram1 MX [expr {$middle - $channel / 2.0 - $sram_width}] $south_y \
  u_err_sram2 MX [expr {$middle + $channel / 2.0}] $south_y \
  u_err_sram3 R270 [expr {$east - $sram_height}] $south_y]

# Flat SRAMs: met3 pins on met3 tracks
# The flat SRAMs' port pins on met3 (horizontal) are 0.38 um high, at 0.68k + 0.19 um from the macro
# origin in every flat orientation, and met3 tracks run at 0.34 + 0.68k um from the die origin. A pin
# that a track misses can only be reached off track, so the origin is moved up to 0.68 um into the
# core until the tracks run through the middle of the pins. Upright SRAMs turn these pins across
# the tracks, which then always reach them.
proc track_offset {y} {
  set pitch $::flow(met3_pitch)
  return [expr {fmod(fmod($::flow(sram_met3_origin) - $y, $pitch) + $pitch, $pitch)}]
}

# SRAMs moved from their release 1.0 places (flow/macro_moves.txt)
set moves [dict create]
set moves_file [open $::flow(macro_moves)]
foreach line [split [read $moves_file] "\n"] {
  if {[llength $line] == 0 || [string index [lindex $line 0] 0] eq "#"} {
    continue
  }
  lassign $line keyword inst_name shift_x shift_y
  if {$keyword ne "move" || $shift_y eq ""} {
    error "floorplan: macro moves line not understood: $line"
  }
  dict set moves $inst_name [list $shift_x $shift_y]
}
close $moves_file

foreach {name orient x y} $placements {
  if {$orient in {R0 MX MY R180}} {
    set shift [track_offset $y]
    # The north row moves down, away from the core edge.
    if {$y == $north_y && $shift > 0} {
      set shift [expr {$shift - $::flow(met3_pitch)}]
    }
    set y [expr {$y + $shift}]
  }
  set matches [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "*${name}*"]
  if {[llength $matches] != 1} {
    error "SRAM $name matches [llength $matches] instances"
  }
  set inst [$block findInst [lindex $matches 0]]
  if {$x > $west && $x < $east - $sram_width} {
    set x [expr {round(($x - $x0) / $site_width) * $site_width + $x0}]
  }
  if {[dict exists $moves [$inst getName]]} {
    lassign [dict get $moves [$inst getName]] shift_x shift_y
    set x [expr {$x + $shift_x}]
    set y [expr {$y + $shift_y}]
    dict unset moves [$inst getName]
    set site_offset [expr {($x - $x0) / $site_width}]
    if {abs($site_offset - round($site_offset)) > 0.001} {
      error [format "floorplan: moved SRAM %s stands off the site grid by %.3f sites" $name [expr {$site_offset - round($site_offset)}]]
    }
    puts [format "floorplan: %s moved by (%.2f, %.2f) um" $name $shift_x $shift_y]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$orient in {R0 MX MY R180}} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "met3"} continue
          set center [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
          lassign [$inst getLocation] origin_x origin_y
          if {$orient in {MX R180}} {
            set center [expr {[[$inst getMaster] getHeight] - $center}]
          }
          set track [expr {($origin_y + $center) / double($dbu) - 0.34}]
          set miss [expr {abs($track - round($track / $::flow(met3_pitch)) * $::flow(met3_pitch))}]
          set worst [expr {max($worst, $miss)}]
        }
      }
    }
    if {$worst > 0.005} {
      error [format "SRAM %s met3 pins lie up to %.3f um off the met3 tracks" $name $worst]
    }
  }
  puts [format "floorplan: %-12s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

if {[dict size $moves] > 0} {
  error "floorplan: macro moves name instances that are not SRAMs of this netlist: [dict keys $moves]"
}

# Pins
# Every signal pin stays where release 1.0 put it, so that the chip top keeps its routes. The outline
# table was written from that layout, whose pin placer put each interface on the edge nearest its logic.
set table_file [open $::flow(outline_table)]
set table [split [string trim [read $table_file]] "\n"]
close $table_file
set pin_rows {}
foreach line $table {
  if {[lindex $line 0] eq "pin"} {
    lappend pin_rows [lrange $line 1 end]
  }
}
set table_die [lrange [lsearch -inline -index 0 $table die] 1 end]
if {abs([lindex $table_die 2] - $die_width) > 0.001 || abs([lindex $table_die 3] - $die_height) > 0.001} {
  error [format "floorplan: outline table die %.3f x %.3f um, layout die %.3f x %.3f um" \
    [lindex $table_die 2] [lindex $table_die 3] $die_width $die_height]
}
# The shapes are written directly, because place_pin rounds a met2 pin's half height to the grid and
# would leave these 2 nm off.
set tech [ord::get_db_tech]
foreach row $pin_rows {
  lassign $row name layer px0 py0 px1 py1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the outline table names $name, which the netlist does not have"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $px0 $py0 $px1 $py1] {
    expr {round($value * $dbu)}
  }]
  $bpin setPlacementStatus PLACED
}

# Pins off the table
set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    puts "floorplan: pin [$bterm getName] is not in the outline table"
    incr missing
  }
}
if {$missing} {
  error "floorplan: $missing signal pins are not in the outline table"
}
puts "floorplan: [llength $pin_rows] pins placed from the outline table"

# Taps
tapcell -distance $::flow(tap_distance) -tapcell_master $::flow(tap_cell)

# Taps in the gaps of cut rows
# tapcell spaces the taps of a row twice tap_distance apart, alternating with the rows above and
# below, so a piece of a row that a macro cuts off can end farther than that from its last tap.
# Sign-off wants each cell within 15 um of a tap of its own row. Every stretch of a row that lies
# more than tap_distance from the taps of that row gets one more tap in its middle or at its end.
proc fill_tap_gaps {block} {
  set master [[ord::get_db] findMaster $::flow(tap_cell)]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::flow(tap_distance) * $dbu)}]
  set width [$master getWidth]
  array set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::flow(tap_cell)} {
      set box [$inst getBBox]
      lappend taps([$box yMin]) [$box xMin]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    set y [$box yMin]
    set step [$row getSpacing]
    set row_taps {}
    if {[info exists taps($y)]} {
      foreach x $taps($y) {
        if {$x >= $low && $x + $width <= $high} {
          lappend row_taps $x
        }
      }
    }
    # Walk the row from its west end; covered is the first point that no tap reaches yet. A gap
    # narrower than a tap is left, since its points are still within 15 um of the next tap.
    set covered $low
    foreach x [concat [lsort -integer $row_taps] [list [expr {$high + $reach}]]] {
      while {$x - $reach > $covered + $width} {
        set place [expr {min($covered + $reach, $high - $width)}]
        set place [expr {$low + (($place - $low) / $step) * $step}]
        set tap [odb::dbInst_create $block $master "TAP_GAP_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $place $y
        $tap setPlacementStatus FIRM
        incr added
        set covered [expr {$place + $width + $reach}]
      }
      set covered [expr {max($covered, $x + $width + $reach)}]
    }
  }
  puts "floorplan: $added taps added in the gaps of cut rows"
}
fill_tap_gaps $block

# Power grid
source [file join $flow_dir pdn.tcl]

# Blockages
# Narrow channels between two SRAMs are hard blockages, so no logic crowds their mouths.
# Strips along the SRAM edges with used pins are soft, so only repair buffers go there.
source [file join $flow_dir blockages.tcl]

set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
report_design_area

# Lane accumulator (24-bit add and hold mux), ideal clocks and no wires
sta::redirect_file_begin $build_dir/1_floorplan_accumulator.rpt
report_checks -path_delay max -to [get_pins -hierarchical *gradient_register*/D] -digits 3
sta::redirect_file_end
save_stage 1_floorplan
