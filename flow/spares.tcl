# Spare cells: clusters of tied-off gates and flops, sited after global placement for later metal-only fixes

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plan
proc read_spare_plan {path} {
  set plan [dict create cells {} units {}]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
    switch -- [lindex $words 0] {
      cell {dict lappend plan cells [lrange $words 1 3]}
      tie {dict set plan tie [lrange $words 1 3]}
      unit {dict lappend plan units [lindex $words 1]}
      reach - near - unit_margin {dict set plan [lindex $words 0] [lindex $words 1]}
      area {dict set plan area [lrange $words 1 2]}
      default {error "spares: line not understood in $path: $line"}
    }
  }
  close $file
  foreach key {cells tie reach near unit_margin area units} {
    if {![dict exists $plan $key] || [llength [dict get $plan $key]] == 0} {
      error "spares: $path gives no $key"
    }
  }
  return $plan
}

set plan [read_spare_plan $::flow(spare_plan)]
set radius $::flow(spare_radius)
set bin $::flow(spare_bin)
set near [expr {[dict get $plan near] - $::flow(spare_anchor_margin)}]

proc box_um {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc box_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc inside {point box {grow 0.0}} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}]
}

proc middle {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Value at a fraction of a sorted list
proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Placed design
# Targets are the places where a cell of the function is or will be: every placed cell, every
# signal pin of the block (input buffers and hold buffers go there), every connected SRAM pin (its
# tie cells and diodes go there) and both L-shaped routes of every connection longer than the
# radius, along which repair puts buffers.
set macro_boxes {}
set registers [dict create]
set clock_gates {}
set clock_muxes {}
array set targets {}

proc add_target {point} {
  global targets bin
  set key "[expr {int(floor([lindex $point 0] / $bin))}],[expr {int(floor([lindex $point 1] / $bin))}]"
  if {[info exists targets($key)]} {
    incr targets($key)
  } else {
    set targets($key) 1
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set center [box_center [box_um [$inst getBBox]]]
  add_target $center
  set name [$inst getName]
  if {[string match *dlclkp* [$master getName]]} {
    lappend clock_gates [list $name $center]
  }
  if {[string match u_clock_mux_* $name]} {
    lappend clock_muxes $center
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    foreach unit [dict get $plan units] {
      if {[string match ${unit}* $name]} {
        dict lappend registers $unit $center
      }
    }
  }
}
set blocked $macro_boxes
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_um [$blockage getBBox]]
  }
}

proc blocked_point {point} {
  foreach box $::blocked {
    if {[inside $point $box]} {
      return 1
    }
  }
  return 0
}

# A point inside an SRAM, moved just past the macro's nearest edge
proc macro_edge_point {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {![inside $point $box]} continue
    set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    return [lindex [list [list [expr {$x0 - 5.0}] $y] [list [expr {$x1 + 5.0}] $y] \
      [list $x [expr {$y0 - 5.0}]] [list $x [expr {$y1 + 5.0}]]] $nearest]
  }
  return $point
}

# Both L-shaped routes between two points, outside the SRAMs and hard blockages
# A route across an SRAM goes round it, so its points inside the macro count at the macro's nearest
# edge. Counted only outside, the channels beside u_tap_sram got no cluster, and the buffers that
# repair later put there on port 1's nets stood up to 213 um from one (runs 40 and 41).
set route_points 0
proc add_route {from to} {
  global bin route_points
  foreach corner [list [list [lindex $from 0] [lindex $to 1]] [list [lindex $to 0] [lindex $from 1]]] {
    foreach {start end} [list $from $corner $corner $to] {
      set steps [expr {int([distance $start $end] / $bin)}]
      for {set step 1} {$step <= $steps} {incr step} {
        set t [expr {double($step) / $steps}]
        set point [macro_edge_point [list [expr {[lindex $start 0] + $t * ([lindex $end 0] - [lindex $start 0])}] \
          [expr {[lindex $start 1] + $t * ([lindex $end 1] - [lindex $start 1])}]]]
        if {![blocked_point $point]} {
          add_target $point
          incr route_points
        }
      }
    }
  }
}

proc term_place {term} {
  if {[string match *dbITerm* $term] && ![[[$term getInst] getMaster] isBlock]} {
    return [box_center [box_um [[$term getInst] getBBox]]]
  }
  return [box_center [box_um [$term getBBox]]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  add_target [term_place $bterm]
}

# Connections longer than the radius, driver to load
set long_connections 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq ""} continue
  set from [term_place $driver]
  foreach load $loads {
    set to [term_place $load]
    if {[distance $from $to] > $radius} {
      add_route $from $to
      incr long_connections
    }
  }
}

set faces {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set data_pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [box_center [box_um [$iterm getBBox]]]
    add_target $pin
    if {[regexp {^d(?:in|out)([01])\[} [[$iterm getMTerm] getName] -> port]} {
      dict lappend data_pins $port $pin
    }
  }
  # Port 1 reads only on u_tap_sram, whose dout1 pins face the north channel
  dict for {port pins} $data_pins {
    lappend faces [list [$inst getName] $port [box_um [$inst getBBox]] $pins]
  }
}
puts [format "spares: %d target bins of %.0f um from the cells, pins, SRAM pins and %d points on the routes of %d long connections" \
  [array size targets] $bin $route_points $long_connections]

# Candidate sites
# Every fourth row, a point every site step along its free stretches, so that the narrow bands beside
# the SRAMs have candidates too.
set core [box_um [$block getCoreArea]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set candidates {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  if {round(($y0 - [lindex $core 1]) / $row_height) % $::flow(spare_site_rows) != 0} continue
  set y [expr {($y0 + $y1) / 2.0}]
  set stretches [list [list $x0 $x1]]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$y < $by0 || $y > $by1} continue
    set cut {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$bx1 <= $a || $bx0 >= $b} {
        lappend cut $stretch
        continue
      }
      if {$bx0 > $a} {lappend cut [list $a $bx0]}
      if {$bx1 < $b} {lappend cut [list $bx1 $b]}
    }
    set stretches $cut
  }
  set step $::flow(spare_site_step)
  foreach stretch $stretches {
    lassign $stretch a b
    if {$b - $a < 4.0} continue
    if {$b - $a < $step} {
      lappend candidates [list [expr {($a + $b) / 2.0}] $y]
      continue
    }
    for {set x [expr {$a + $step / 2.0}]} {$x <= $b - 2.0} {set x [expr {$x + $step}]} {
      lappend candidates [list $x $y]
    }
  }
}
puts "spares: [llength $candidates] candidate sites"

proc nearest_candidate {point} {
  set best ""
  foreach candidate $::candidates {
    set d [distance $candidate $point]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

# Reach of a site
# The legalizer pushes a cluster that stands close to an SRAM, a hard blockage or the core edge
# furthest (14.6 um beside u_tap_sram, where a diode then stood 150.7 um from it), so such a site
# counts as reaching less far.
proc site_radius {point} {
  global radius core blocked
  lassign $point x y
  set margin $::flow(spare_edge_margin)
  lassign $core cx0 cy0 cx1 cy1
  if {$x - $cx0 < $margin || $cx1 - $x < $margin || $y - $cy0 < $margin || $cy1 - $y < $margin} {
    return $::flow(spare_edge_radius)
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - $margin && $x < $bx1 + $margin && $y > $by0 - $margin && $y < $by1 + $margin} {
      return $::flow(spare_edge_radius)
    }
  }
  return $radius
}

# Target bins within the reach of a site
set reach_bins [expr {int(ceil($radius / $bin)) + 1}]
proc bins_within {point} {
  global targets bin reach_bins
  set radius [site_radius $point]
  lassign $point x y
  set ci [expr {int(floor($x / $bin))}]
  set cj [expr {int(floor($y / $bin))}]
  set found {}
  for {set i [expr {$ci - $reach_bins}]} {$i <= $ci + $reach_bins} {incr i} {
    for {set j [expr {$cj - $reach_bins}]} {$j <= $cj + $reach_bins} {incr j} {
      if {![info exists targets($i,$j)]} continue
      if {hypot(($i + 0.5) * $bin - $x, ($j + 0.5) * $bin - $y) <= $radius} {
        lappend found "$i,$j"
      }
    }
  }
  return $found
}

array set covered {}
set sites {}
proc add_site {name point reason} {
  global covered sites
  foreach key [bins_within $point] {
    set covered($key) 1
  }
  lappend sites [list $name $point $reason]
  puts [format "spares: cluster %s at (%.1f, %.1f), %s" $name {*}$point $reason]
}

proc site_within {point limit} {
  foreach site $::sites {
    if {[distance [lindex $site 1] $point] <= $limit} {
      return 1
    }
  }
  return 0
}

# Crossing region
# Its cells join the region's group, since the legalizer keeps other cells out of the region.
set crossing_region [$block findRegion crossing_cluster]
set crossing_group [$block findGroup crossing_cluster]
if {$crossing_region eq "NULL" || $crossing_group eq "NULL"} {
  error "spares: no crossing_cluster region and group in 3_global"
}
set crossing_box [box_um [lindex [$crossing_region getBoundaries] 0]]
add_site crossing [nearest_candidate [box_center $crossing_box]] "the crossing region"

# Clock muxes
# The tree stage puts the burst gates beside the muxes at the south edge, so their cluster goes there.
if {[llength $clock_muxes] == 0} {
  error "spares: no clock mux found"
}
add_site clock [nearest_candidate [middle $clock_muxes]] "beside the clock muxes and burst gates"

# Units
set margin [dict get $plan unit_margin]
foreach unit [dict get $plan units] {
  if {![dict exists $registers $unit]} {
    error "spares: no register of $unit"
  }
  set points [dict get $registers $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set region [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  set served 0
  foreach site $sites {
    if {[inside [lindex $site 1] $region]} {
      set served 1
    }
  }
  if {$served} continue
  set median [list [percentile $xs 0.5] [percentile $ys 0.5]]
  set best ""
  foreach point $points {
    if {$best eq "" || [distance $point $median] < [distance $best $median]} {
      set best $point
    }
  }
  set site [nearest_candidate $best]
  if {![inside $site $region $margin]} {
    error "spares: no candidate site in the region of $unit"
  }
  add_site [string range $unit 2 end] $site "the region of $unit"
}

# SRAM data pins
# The face cluster stands in front of the middle of the data pins, past the soft strip.
foreach face $faces {
  lassign $face name port box pins
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lassign $box bx0 by0 bx1 by1
  set offset $::flow(spare_face_offset)
  if {$x1 - $x0 > $y1 - $y0} {
    set y [expr {abs($y - $by1) < abs($y - $by0) ? $by1 + $offset : $by0 - $offset}]
  } else {
    set x [expr {abs($x - $bx1) < abs($x - $bx0) ? $bx1 + $offset : $bx0 - $offset}]
  }
  set site [nearest_candidate [list $x $y]]
  if {[site_within $site $near]} continue
  set site_name [string range [lindex [split $name .] 0] 2 end]
  if {$port == 1} {
    set site_name ${site_name}_read
  }
  add_site $site_name $site "the port $port data pins of $name"
}

# Clock gates
# The tree builder moves each gate to the middle of the clock pins that it drives (an SRAM gate to the
# SRAM's clock pin, up to 930 um away in release 1.2), and the tree stage moves the burst gates beside
# the clock muxes. A gate therefore gets a cluster where it stands now and one where it will stand.
set count 0
foreach gate $clock_gates {
  lassign $gate name center
  if {[string match u_burst_gate_* $name]} continue
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "spares: clock gate $name drives no net"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [box_center [box_um [$iterm getBBox]]]
    }
  }
  foreach point [list $center [middle $sinks]] {
    set site [nearest_candidate $point]
    if {[site_within $point $near] || [site_within $site $near]} continue
    add_site gate$count $site "beside $name"
    incr count
  }
}
set anchors [llength $sites]

# Cover the rest
# Greedy: the candidate that reaches the most uncovered targets is taken, until every target is
# reached. Gains only fall as sites are added, so a stale gain is an upper bound and only the best
# candidate is counted again (lazy evaluation).
proc gain {point} {
  global targets covered
  set total 0
  foreach key [bins_within $point] {
    if {![info exists covered($key)]} {
      incr total $targets($key)
    }
  }
  return $total
}

set queue {}
set index 0
foreach candidate $candidates {
  lappend queue [list [gain $candidate] $index]
  incr index
}
set queue [lsort -integer -index 0 $queue]
set count 0
while {[llength $queue]} {
  set index [lindex $queue end 1]
  set queue [lrange $queue 0 end-1]
  set candidate [lindex $candidates $index]
  set fresh [gain $candidate]
  if {[llength $queue] && $fresh < [lindex $queue end 0]} {
    set position [lsearch -bisect -integer -index 0 $queue $fresh]
    set queue [linsert $queue [expr {$position + 1}] [list $fresh $index]]
    continue
  }
  if {$fresh == 0} break
  add_site area$count $candidate "$fresh targets"
  incr count
}
set unreached 0
foreach key [array names targets] {
  if {![info exists covered($key)]} {
    incr unreached
  }
}
puts "spares: $unreached target bins that no candidate site reaches (inside hard blockages)"

# Sites that every target of theirs shares with another are dropped, last first.
array set reached {}
foreach site $sites {
  foreach key [bins_within [lindex $site 1]] {
    incr reached($key)
  }
}
set kept {}
for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
  set site [lindex $sites $index]
  set spare 1
  set keys [bins_within [lindex $site 1]]
  foreach key $keys {
    if {$reached($key) < 2} {
      set spare 0
      break
    }
  }
  if {$index >= $anchors && $spare} {
    foreach key $keys {
      incr reached($key) -1
    }
    puts "spares: cluster [lindex $site 0] dropped, its targets are reached twice"
    continue
  }
  set kept [linsert $kept 0 $site]
}
set sites $kept

# Clusters
# Every input is tied low: the flop is held in reset by RESET_B and sees no clock edge, the clock
# gate stays closed and every gate settles to a fixed output. Outputs stay open. Gates, tie cells
# and tie nets are dont_touch. The flop and the clock gate are not, because the tree builder stops
# on a dont_touch register (ODB-0370).
set area_before [standard_cell_area]
lassign [dict get $plan tie] tie_kind tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  error "spares: no master $tie_master_name"
}
set row_limit [expr {$::flow(spare_block_width) * $dbu}]
set row_step [expr {int(round($row_height * $dbu))}]
set created 0
set spare_cluster {}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

foreach site $sites {
  lassign $site name point reason
  set tie [odb::dbInst_create $block $tie_master spare_${name}_${tie_kind}_0]
  set net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm $tie_pin] connect $net
  set members [list $tie]
  foreach entry [dict get $plan cells] {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
      foreach iterm [input_iterms $inst] {
        $iterm connect $net
      }
      lappend members $inst
    }
  }

  # Placed in a block of short rows around the site; the legalizer takes them from there.
  set rows {{}}
  set width 0
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $row_limit} {
      lappend rows {}
      set width 0
    }
    lset rows end [concat [lindex $rows end] [list $inst]]
    incr width $cell_width
  }
  set y [expr {int(round([lindex $point 1] * $dbu)) - [llength $rows] * $row_step / 2}]
  foreach row $rows {
    set row_width 0
    foreach inst $row {
      incr row_width [[$inst getMaster] getWidth]
    }
    set x [expr {int(round([lindex $point 0] * $dbu)) - $row_width / 2}]
    foreach inst $row {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {$name eq "crossing"} {
        $crossing_group addInst $inst
      }
      if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        set_dont_touch [get_cells [$inst getName]]
      }
      lappend spare_cluster $inst $name
      incr created
    }
    incr y $row_step
  }
  set_dont_touch [get_nets [$net getName]]
}

# Spares on no other net
# Chain stitching and the scan_en tree ran in 3_global, so no spare can be on a chain, scan_en or a
# clock net unless this script put it there.
set stray 0
foreach {inst cluster} $spare_cluster {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$net getName] ne "spare_${cluster}_tie" || [$net getSigType] eq "CLOCK"} {
      puts "spares: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      incr stray
    }
  }
}
if {$stray} {
  error "spares: $stray spare pins on nets other than their cluster's tie net"
}
global_connect

set area_after [standard_cell_area]
set spare_area [expr {$area_after - $area_before}]
puts [format "spares: %d clusters (%d placed by rule, %d for reach) of %d cells, %d cells in all, %.0f um2, %.2f%% of the %.0f um2 of standard cells at global placement with them" \
  [llength $sites] $anchors [expr {[llength $sites] - $anchors}] [expr {$created / [llength $sites]}] $created $spare_area \
  [expr {100.0 * $spare_area / $area_after}] $area_after]

save_stage 3_spares
