# Hold buffers, what each of them serves, and the worst hold slack of each path class of a saved stage,
# one mode and one corner

source [file join [file dirname [info script]] layout_setup.tcl]

# Cell areas
# Timing repair names its hold buffers hold<number>. Taps, fill and decap cells are not standard-cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_buffers {}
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
    lappend hold_buffers $inst $area
  }
}
puts $out [format "cells\t%.1f" $cell_area]
puts $out [format "hold\t%d\t%.1f" $hold_count $hold_area]
if {[info exists hold_masters]} {
  dict for {name count} $hold_masters {
    puts $out "hold_master\t$name\t$count"
  }
}

# Registers of this mode
# Data pins are the pins with setup, hold, recovery or removal checks, and clock pins include latch enables.
# The SRAMs are registers to the timer too; their pins are told apart by the cell.
set data_clocks [dict create]
set launch_clocks [dict create]
set data_pins [dict create]
set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set data_pins $name {}
  dict set clock_pins $name {}
  foreach pin [all_registers -data_pins -clock $clock] {
    dict lappend data_clocks [get_full_name $pin] $name
    if {![get_property [get_property $pin instance] is_macro]} {
      dict lappend data_pins $name $pin
    }
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict lappend launch_clocks [get_full_name $pin] $name
    dict lappend clock_pins $name $pin
  }
}
proc clocks_of {table name} {
  if {[dict exists $table $name]} {
    return [join [lsort -unique [dict get $table $name]] ,]
  }
  return "-"
}

# Register cells, and clock gate enables, timed by the gating checks of the gate cells
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set gate_enables [dict create]
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    dict set gate_enables "[$inst getName]/GATE" 1
  }
}

# Antenna diodes hang on many nets and time nothing.
set antenna_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend antenna_masters [$master getName]
    }
  }
}

# What each hold buffer serves
# Backward from its input to the startpoints (input ports and register clock pins), forward from its output
# to the endpoints (register data pins, SRAM pins, output ports), over the arcs that the timer uses in this
# mode; antenna diodes are left out. Every startpoint found reaches every endpoint found through the
# buffer. The script that judges the table gives each pair its path class, and fails a buffer with a
# load of another kind ("other").
foreach {inst area} $hold_buffers {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  puts $out [format "hold_buffer\t%s\t%s\t%.3f" $name [[$inst getMaster] getName] $area]
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      set full [get_full_name $pin]
      if {[get_property $pin is_port]} {
        set kind [expr {[get_property $pin direction] eq "input" ? "input_port" : "port"}]
      } elseif {[dict exists $launch_clocks $full]} {
        set kind register
      } else {
        set cell [get_property $pin instance]
        set kind "other:[get_property $cell ref_name]/[get_property [get_property $pin liberty_port] name]"
      }
      puts $out "hold_launch\t$name\t$kind\t$full\t[clocks_of $launch_clocks $full]"
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      set full [get_full_name $pin]
      if {[get_property $pin is_port]} {
        set kind [expr {[get_property $pin direction] eq "output" ? "output_port" : "port"}]
      } else {
        set cell [get_property $pin instance]
        set ref [get_property $cell ref_name]
        set port [get_property [get_property $pin liberty_port] name]
        if {$ref in $antenna_masters} continue
        if {[get_property $cell is_macro] && ![dict exists $launch_clocks $full]} {
          set kind macro_pin
        } elseif {[dict exists $data_clocks $full]} {
          set kind register:$port
        } elseif {[dict exists $gate_enables $full]} {
          set kind gate_enable
        } elseif {[get_property $pin direction] eq "output"} {
          # A cell output that drives nothing, such as the router's antenna load buffers
          set kind dangling:$ref/$port
        } elseif {[get_property $pin direction] eq "input" && ![dict exists $register_cells [get_full_name $cell]]} {
          # An input whose arcs case analysis cuts in this mode, such as a reset bypass mux's
          set kind blocked:$ref/$port
        } else {
          set kind other:$ref/$port
        }
      }
      puts $out "hold_load\t$name\t$kind\t$full\t[clocks_of $data_clocks $full]"
    }
  }
}

# Worst slack of each class
# The classes are those that the judging script gives the buffers: a pair with an output port, an SRAM pin
# or a scan pin (SCD, SCE) at its end belongs to that class, and a pair from an input port to a register
# to the port class; pairs of registers go by their clocks. $kind is min (hold) or max (setup), and the
# worst path is taken over the searches in $searches, one list of find_timing_paths options each.
proc worst_path {kind class searches} {
  set worst ""
  set endpoint "-"
  foreach search $searches {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$search] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
  }
  set line [expr {$kind eq "min" ? "slack" : "setup"}]
  if {$worst eq ""} {
    puts $::out "$line\t$class\tnone\t-"
  } else {
    puts $::out [format "%s\t%s\t%.4f\t%s" $line $class $worst $endpoint]
  }
}

# Data pins of the registers of some clocks, without or with the scan pins
proc register_data {clocks scan} {
  set pins {}
  foreach clock $clocks {
    foreach pin [dict get $::data_pins $clock] {
      if {([get_property [get_property $pin liberty_port] name] in {SCD SCE}) == $scan} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
# Searches from the registers of one clock to the registers of another
proc register_search {from to} {
  set starts [dict get $::clock_pins $from]
  set ends [register_data [list $to] 0]
  if {![llength $starts] || ![llength $ends]} {
    return {}
  }
  return [list [list -from $starts -to $ends]]
}

set clock_names [dict keys $data_pins]
set sram_inputs [get_pins -of_objects [get_cells $sram_cells] -filter "direction == input"]

worst_path min all {{}}
if {$mode eq "func"} {
  worst_path min crossing_sym_dsp [register_search clk_sym clk_dsp]
  worst_path max crossing_sym_dsp [register_search clk_sym clk_dsp]
  worst_path min crossing_dsp_sym [register_search clk_dsp clk_sym]
  worst_path max crossing_dsp_sym [register_search clk_dsp clk_sym]
  # clk_ring with the other clocks: bounded for setup, while the SDC drops hold
  set searches {}
  foreach from $clock_names {
    foreach to $clock_names {
      if {$from ne $to && "clk_ring" in [list $from $to]} {
        lappend searches {*}[register_search $from $to]
      }
    }
  }
  worst_path min ring_crossing $searches
}
set searches {}
foreach clock $clock_names {
  lappend searches {*}[register_search $clock $clock]
}
worst_path min one_clock $searches
worst_path min macro_pin [list [list -to $sram_inputs]]
worst_path min scan [list [list -to [register_data $clock_names 1]]]
worst_path min port_in [list [list -from [all_inputs -no_clocks] -to [register_data $clock_names 0]]]
worst_path min port_out [list [list -to [all_outputs]]]
worst_path min gate_enable [list [list -to [get_pins [dict keys $gate_enables]]]]

puts $out "end"
close $out
