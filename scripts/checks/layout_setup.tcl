# Saved stage in one mode and one corner, for the clock and hold reports
# One corner per session, so that no figure mixes two corners.

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set corner_libs {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set lib_suffix [dict get $corner_libs $corner]
set sram sky130_sram_2kbyte_1rw1r_32x512_8

define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$lib_suffix.lib
read_liberty -corner $corner $::env(CHECK_VIEWS)/${sram}_$lib_suffix.lib
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Drivers that the SPEF leaves out, other than tie cells and outputs that drive nothing
proc unannotated_drivers {} {
  set exempt [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set tie [string match *__conb_* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set loaded 0
      if {$net ne "NULL"} {
        set loaded [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
            break
          }
        }
      }
      if {$tie || !$loaded} {
        dict set exempt [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }

  # The report has two lists: drivers with no parasitics, then drivers whose nets lack some pins.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count(none)]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> count(partial)]} {
    error "no counts in the parasitic annotation report"
  }
  set section ""
  set listed(none) 0
  set listed(partial) 0
  set missing {}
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
    } else {
      incr listed($section)
      if {$section eq "partial" || ![dict exists $exempt [string map {\\ {}} $name]]} {
        lappend missing $name
      }
    }
  }
  foreach section {none partial} {
    if {$listed($section) != $count($section)} {
      error "annotation report lists $listed($section) of $count($section) drivers ($section)"
    }
  }
  return $missing
}

# Parasitics: the corner's SPEF after routing, else placement estimates from this corner's layer rules
if {$::env(CHECK_SPEF) ne ""} {
  read_spef -corner $corner $::env(CHECK_SPEF)
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] drivers with loads have no parasitics in $::env(CHECK_SPEF), such as [lrange $missing 0 2]"
  }
  set parasitics "spef"
} else {
  set rc [open $::env(CHECK_RC)]
  foreach line [split [read $rc] \n] {
    if {[string match "*-corner $corner *" $line]} {
      eval $line
    }
  }
  close $rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set out [open $::env(CHECK_OUT) w]
puts $out "stage\t[file rootname [file tail $::env(CHECK_DB)]]"
puts $out "mode\t$mode"
puts $out "corner\t$corner"
puts $out "parasitics\t$parasitics"
