# Metal-only change, second step: the changed nets routed among the held wires of all others
# The router moves wires of routed nets to make way, even FIXED ones, so every net that the change
# does not touch becomes a special net whose shapes are fixed. A changed net that only gains pins
# keeps its wires, and the router adds the branches to the new pins. A net that loses a pin is
# routed anew. New wire stays on the layers that the change may use, and antennas are cured by
# metal alone.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_settings.tcl
read_physical
read_def $build_dir/10_rewire.def
set block [ord::get_db_block]

set changed {}
set file [open $build_dir/10_rewire.nets]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file
set grown {}
set file [open $build_dir/10_rewire.grown]
foreach name [split [string trim [read $file]] "\n"] {
  dict set grown $name 1
}
close $file

# Held nets as special wires
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL" && ![dict exists $grown [$net getName]]} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    continue
  }
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held, $cleared changed nets cleared of their wires, [dict size $grown] keep theirs, [dict size $changed] to route"

# Route
# The router routes anew every net with wire above its top layer, so that stays the layout's, and the
# changed nets are held to the change's layers.
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
foreach name [dict keys $changed] {
  set_net_routing -layers $::metal(min_layer)-$::metal(max_layer) [get_nets $name]
}
global_route -allow_congestion -verbose
detailed_route -no_timing -bridge_antennas -or_seed $::metal(route_seed) \
  -droute_time_limit $::metal(route_time_limit) -output_drc $build_dir/11_route_drc.rpt

# Every changed net with wire, and nothing else routed
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "metal_route: [llength $unrouted] changed nets without wire: $unrouted"
puts "metal_route: [check_wiring] wiring faults"
check_antennas -report_file $build_dir/11_route_antennas.rpt

# Only the changed nets are taken from this DEF, so the held ones are written without their shapes,
# which a DEF's special wiring can't always hold (patches of odd size).
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $build_dir/11_route.def
