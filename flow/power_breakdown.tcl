# Power of a saved stage over a stretch of a value dump, cell by cell, with each cell's class
#
# Writes two files for scripts/power_breakdown.py:
# - FLOW_POWER_OUT.json: the timer's power of every cell with a timing model, at tt;
# - FLOW_POWER_OUT.cells: one line per cell, "name master class domain", where the class is
#   clock_root (a clock tree cell between a clock port and the first clock gate), clock_gate,
#   clock_gated (a clock tree cell after a gate), register, sram, logic or physical, and the domain
#   is the clock port whose tree reaches the cell (registers and tree cells) or "-".
# The stretch is FLOW_POWER_BEGIN to FLOW_POWER_END, in the dump's time steps.

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_REPORT_STAGE)
set out $::env(FLOW_POWER_OUT)
load_stage $stage
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}

# A net's activity goes to every pin on it, and to the port of the same name
proc activity_of_net {name density duty} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    # A port whose net has another name: the activity goes to the pins of that net
    set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "power-breakdown: no net or port $name in the design"
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    if {$net eq ""} {
      error "power-breakdown: the net of port $name is not in the timer"
    }
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

if {[info exists ::env(FLOW_POWER_ACTIVITY)]} {
  source $::env(FLOW_POWER_ACTIVITY)
} else {
  read_vcd -scope $::env(FLOW_POWER_SCOPE) -nets -begin_time $::env(FLOW_POWER_BEGIN) -end_time $::env(FLOW_POWER_END) \
    $::env(FLOW_POWER_VCD)
}
report_activity_annotation -report_unannotated

set block [ord::get_db_block]

# Cells of the clock trees, found by following each clock port's net through buffers, inverters,
# the clock muxes and the clock gates. A register, an SRAM or any other cell ends the walk.
proc is_tree_cell {master} {
  return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|bufbuf|bufinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|mux2|sdlclkp|dlclkp)_} $master]
}

array set class {}
array set domain {}
foreach port {clk_sym clk_dsp clk_ring scan_clk} {
  set bterm [$block findBTerm $port]
  set todo [list [list [$bterm getNet] 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net gated
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[info exists domain($name)]} {
        continue
      }
      set domain($name) $port
      set pin [[$iterm getMTerm] getName]
      if {[is_tree_cell $master] && ![regexp {^sky130_fd_sc_hd__(mux2|sdlclkp|dlclkp)_} $master]} {
        set class($name) [expr {$gated ? "clock_gated" : "clock_root"}]
      } elseif {[regexp {^sky130_fd_sc_hd__mux2_} $master] && $pin in {A0 A1}} {
        set class($name) [expr {$gated ? "clock_gated" : "clock_root"}]
      } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp_} $master] && $pin eq "CLK"} {
        set class($name) clock_gate
      } else {
        # A register or macro clock pin, or a cell that takes the clock as data: the walk ends here
        unset domain($name)
        if {![info exists clock_sink($name)]} {
          set clock_sink($name) $port
        }
        continue
      }
      set next_gated [expr {$gated || $class($name) eq "clock_gate"}]
      foreach pin_out [$inst getITerms] {
        if {[$pin_out isOutputSignal] && [$pin_out getNet] ne "NULL"} {
          lappend todo [list [$pin_out getNet] $next_gated]
        }
      }
    }
  }
}

set cells [open $out.cells w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_obj [$inst getMaster]
  set master [$master_obj getName]
  if {[info exists class($name)]} {
    set kind $class($name)
    set where $domain($name)
  } elseif {$master eq $::flow(sram_master)} {
    set kind sram
    set where -
  } elseif {[regexp {^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_} $master] || [$master_obj isFiller]} {
    set kind physical
    set where -
  } elseif {[info exists clock_sink($name)]} {
    set kind register
    set where $clock_sink($name)
  } else {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_sequential]} {
      set kind register
    } else {
      set kind logic
    }
    set where -
  }
  puts $cells "$name $master $kind $where"
}
close $cells

# Every cell's power at tt; the physical cells are dropped by the table script, but decaps and diodes
# leak and stay in
report_power -corner tt -instances [get_cells *] -format json > $out.json
report_power -corner tt -digits 4
puts "power-breakdown: wrote $out.cells and $out.json"
