# Placement blockages around the SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_dbu [expr {round($::flow(channel) * $dbu)}]
set core [$block getCoreArea]

set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_insts $inst
  }
}

# Hard blockages in narrow channels between two SRAMs
# Taps already placed in such a channel are removed, since no cell will sit beside them.
proc block_channel {block x0 y0 x1 y1} {
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::flow(tap_cell)} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
    }
  }
}

foreach a $sram_insts {
  foreach b $sram_insts {
    if {$a == $b} continue
    set ba [$a getBBox]
    set bb [$b getBBox]
    set gap [expr {[$bb xMin] - [$ba xMax]}]
    set low [expr {max([$ba yMin], [$bb yMin])}]
    set high [expr {min([$ba yMax], [$bb yMax])}]
    if {$gap > 0 && $gap <= 2 * $channel_dbu && $high > $low} {
      block_channel $block [$ba xMax] $low [$bb xMin] $high
      puts [format "blockage: hard %.2f um channel between %s and %s" [expr {$gap / double($dbu)}] [$a getName] [$b getName]]
    }
    set gap [expr {[$bb yMin] - [$ba yMax]}]
    set low [expr {max([$ba xMin], [$bb xMin])}]
    set high [expr {min([$ba xMax], [$bb xMax])}]
    if {$gap > 0 && $gap <= 2 * $channel_dbu && $high > $low} {
      block_channel $block $low [$ba yMax] $high [$bb yMin]
      puts [format "blockage: hard %.2f um channel between %s and %s" [expr {$gap / double($dbu)}] [$a getName] [$b getName]]
    }
  }
}

# Soft strips along edges with used pins
# A pin counts as used when its net reaches a cell other than a tie cell.
foreach inst $sram_insts {
  set box [$inst getBBox]
  set used {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    set others 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $::flow(tie_cell)} {
        set tied 1
      } elseif {[$other getInst] != $inst} {
        incr others
      }
    }
    if {$tied || ($others == 0 && [llength [$net getBTerms]] == 0)} continue
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set side ""
    set nearest ""
    foreach {edge distance} $distances {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set side $edge
      }
    }
    if {$side ni $used} {
      lappend used $side
    }
  }
  foreach side $used {
    switch $side {
      west  { set strip [list [expr {[$box xMin] - $channel_dbu}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_dbu}] [$box yMax]] }
      south { set strip [list [$box xMin] [expr {[$box yMin] - $channel_dbu}] [$box xMax] [$box yMin]] }
      north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_dbu}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    set sx0 [expr {max($sx0, [$core xMin])}]
    set sy0 [expr {max($sy0, [$core yMin])}]
    set sx1 [expr {min($sx1, [$core xMax])}]
    set sy1 [expr {min($sy1, [$core yMax])}]
    if {$sx1 <= $sx0 || $sy1 <= $sy0} {
      error "[$inst getName] has used pins on its $side edge against the core boundary"
    }
    set blockage [odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1]
    $blockage setSoft
    puts "blockage: soft strip on the $side edge of [$inst getName]"
  }
}
