# Clock arrivals at every register and crossing pair of a saved stage, one mode and one corner

source [file join [file dirname [info script]] layout_setup.tcl]

# Insertion delay is the tree's own figure, so the variation derates of the SDC are taken off.
unset_timing_derate

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    return "none"
  }
  return [format %.4f $value]
}

proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Register clock pins by clock
set clocks [expr {$mode eq "shift" ? {scan_clk} : {clk_sym clk_dsp clk_ring}}]
foreach clock $clocks {
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set master [sta::sta_to_db_master [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    puts $out "sink\t$clock\t$kind\t[arrival $pin]\t[get_full_name $pin]"
  }
}

# Register pairs between clk_sym and clk_dsp, by their clock pins and the data pin at the end
if {$mode eq "func"} {
  foreach {from to} {clk_sym clk_dsp clk_dsp clk_sym} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
      set launch [clock_pin_of [get_property $path startpoint]]
      set capture [clock_pin_of [get_property $path endpoint]]
      if {$launch eq "" || $capture eq ""} {
        puts $out "unpaired\t$from\t$to\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
        continue
      }
      set data_pin [get_property [get_property $path endpoint] lib_pin_name]
      puts $out "pair\t$from\t$to\t[arrival $launch]\t[arrival $capture]\t[get_full_name $launch]\t[get_full_name $capture]\t$data_pin"
    }
  }
}

puts $out "end"
close $out
