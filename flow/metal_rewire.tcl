# Metal-only change, first step: the change list applied to a released final layout
# Reads the final DEF, moves each listed pin to its new net and checks that no cell was added,
# removed, moved or resized, and that every spare in use has all its pins on nets of the change.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/metal_settings.tcl
read_physical
read_def $::env(FLOW_BASE_DEF)
set block [ord::get_db_block]

# Pins and places before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $table
}

set before_cells [cell_table $block]
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}

# Change list
set errors 0
set used {}
set listed {}
set file [open $::env(FLOW_CHANGE_LIST)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line inst_name pin net_name
  set inst_name [string trimleft $inst_name "\\"]
  set net_name [string trimleft $net_name "\\"]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "rewire: ERROR no cell $inst_name"
    incr errors
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "rewire: ERROR no pin $pin on $inst_name"
    incr errors
    continue
  }
  if {[dict exists $listed $inst_name/$pin]} {
    puts "rewire: ERROR $inst_name/$pin listed twice"
    incr errors
  }
  dict set listed $inst_name/$pin $net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    # New names take the escaped brackets of the names that the DEF gave the others
    set net [odb::dbNet_create $block [string map [list "\[" "\\\[" "\]" "\\\]"] $net_name]]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
  if {[string match spare_* $inst_name]} {
    dict set used $inst_name 1
  }
}
close $file

# Spares in use: every signal pin is on a net of the change. A tie cell gives only its HI.
foreach inst_name [dict keys $used] {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {![dict exists $listed $inst_name/$pin]} {
      puts "rewire: ERROR $inst_name/$pin is in use but not listed"
      incr errors
    }
  }
}

# Nothing but connections changed
set after_cells [cell_table $block]
if {$after_cells ne $before_cells} {
  puts "rewire: ERROR cells were added, removed, moved or resized"
  incr errors
}

# Nets whose pins changed, those of them that only gained pins, and nets left with one pin
set touched {}
set grown {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    lappend touched $name
    if {[dict exists $before_pins $name]} {
      set lost 0
      foreach pin [dict get $before_pins $name] {
        if {$pin ni $pins} {
          incr lost
        }
      }
      if {!$lost} {
        lappend grown $name
      }
    }
    if {[llength $pins] < 2} {
      puts "rewire: ERROR net $name is left with [llength $pins] pin"
      incr errors
    }
  }
}
set file [open $build_dir/10_rewire.nets w]
puts $file [join [lsort $touched] "\n"]
close $file
set file [open $build_dir/10_rewire.grown w]
puts $file [join [lsort $grown] "\n"]
close $file
puts "rewire: [dict size $used] spares in use, [dict size $listed] pins moved, [llength $touched] nets changed, [llength $grown] of them only gain pins"

if {$errors} {
  puts "rewire: $errors errors"
  exit 1
}
write_def $build_dir/10_rewire.def
write_verilog $build_dir/10_rewire.v
