# Hold buffers and the worst hold slack of each path class of a saved stage, one mode and one corner

source [file join [file dirname [info script]] layout_setup.tcl]

# Cell areas
# Timing repair names its hold buffers hold<number>. Taps, fill and decap cells are not standard-cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set sram_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_cells [$inst getName]
    continue
  }
  if {[regexp {__(tap|fill|decap)} [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
puts $out [format "cells\t%.1f" $cell_area]
puts $out [format "hold\t%d\t%.1f" $hold_count $hold_area]
if {[info exists hold_masters]} {
  dict for {name count} $hold_masters {
    puts $out "hold_master\t$name\t$count"
  }
}

# Worst hold slack of each class
proc worst_hold {class args} {
  set worst ""
  set endpoint ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq "" || ![string is double -strict $worst] || [string match -nocase *inf* $worst]} {
    puts $::out "slack\t$class\tnone\t-"
  } else {
    puts $::out [format "slack\t%s\t%.4f\t%s" $class $worst $endpoint]
  }
}

set sram_inputs [get_pins -of_objects [get_cells $sram_cells] -filter "direction == input"]
set data_inputs [all_inputs -no_clocks]

worst_hold all
if {$mode eq "func"} {
  worst_hold crossing_sym_dsp -from [get_clocks clk_sym] -to [get_clocks clk_dsp]
  worst_hold crossing_dsp_sym -from [get_clocks clk_dsp] -to [get_clocks clk_sym]
}
worst_hold macro_pin -to $sram_inputs
if {$mode eq "shift"} {
  worst_hold scan -to [get_pins -hierarchical */SCD]
}
worst_hold port_in -from $data_inputs
worst_hold port_out -to [all_outputs]

puts $out "end"
close $out
