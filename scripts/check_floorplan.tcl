# Floorplan targets on the placed design

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "check_floorplan: reading $odb_file"
if {![file exists $odb_file]} {
  puts "check_floorplan: FAIL no placed database"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc ::check {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $name ($detail)"
  } else {
    puts "check_floorplan: FAIL  $name ($detail)"
    incr failures
  }
}
proc ::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [::um [$master getWidth]] * [::um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[::um [$core dx]] * [::um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]

# Hold a frozen outline to its rows, and the placed cells below its figure
# The frozen outline is sized from the routed design's area, which the tree
# and the repairs add to the placed cells, so a placed design lies below 54%
# and the routed one is measured by make measure-utilization.
if {[info exists ::env(PST_CORE_ROWS)] && $::env(PST_CORE_ROWS) ne ""} {
  set core_rows [expr {round([::um [$core dy]] / 0.27)}]
  ::check "frozen outline" [expr {$core_rows == $::env(PST_CORE_ROWS)}] \
    [format "core %.3f um tall, %d rows of 0.27 um, frozen at %s" [::um [$core dy]] $core_rows $::env(PST_CORE_ROWS)]
  ::check utilization [expr {$utilization <= $::env(PST_UTILIZATION) + 1.0 && $utilization >= $::env(PST_UTILIZATION) - 4.0}] \
    [format "%.2f%% of a %.1f um2 core placed, from %s%% - 4 to %s%% + 1 before the tree" $utilization $core_area $::env(PST_UTILIZATION) $::env(PST_UTILIZATION)]
} else {
  ::check utilization [expr {abs($utilization - $::env(PST_UTILIZATION)) <= 1.0}] \
    [format "%.2f%% of a %.1f um2 core, target %s%% +/- 1" $utilization $core_area $::env(PST_UTILIZATION)]
}

# Outline ratio of the die and the core
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  ::check "$name ratio" [expr {abs($ratio - $::env(PST_ASPECT_RATIO)) <= 0.005}] \
    [format "%.3f x %.3f um, %.4f:1" [::um [$box dx]] [::um [$box dy]] $ratio]
}

# Macros: count, inside the core, apart, on the grid, unrotated
set buffer [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] u_tbuf.*]
set cache [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] u_cache.*]
::check "macro count" [expr {[llength $buffer] == 4 && [llength $cache] == 12 && [llength $macros] == 16}] \
  "[llength $buffer] buffer, [llength $cache] cache, [llength $macros] in all"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  ::check "$name inside the core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    [format "%.3f %.3f %.3f %.3f" [::um [$box xMin]] [::um [$box yMin]] [::um [$box xMax]] [::um [$box yMax]]]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  ::check "$name overlaps nothing" [expr {$overlaps eq ""}] [expr {$overlaps eq "" ? "none" : $overlaps}]
  set offset_x [expr {([$box xMin] - [$die xMin]) % round(0.054 * $dbu)}]
  set offset_y [expr {([$box yMin] - [$die yMin]) % round(0.048 * $dbu)}]
  ::check "$name on the site and M4 grid" [expr {$offset_x == 0 && $offset_y == 0}] "offsets $offset_x $offset_y dbu"
  ::check "$name unrotated" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  ::check "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}

# Buffer west of the cache
set buffer_east [::um [$core xMin]]
set cache_west [::um [$core xMax]]
foreach inst $macros {
  if {[string match u_tbuf.* [$inst getName]]} {
    set buffer_east [expr {max($buffer_east, [::um [[$inst getBBox] xMax]])}]
  } else {
    set cache_west [expr {min($cache_west, [::um [[$inst getBBox] xMin]])}]
  }
}
::check "buffer west of the cache" [expr {$buffer_east < $cache_west}] \
  [format "buffer ends at %.3f um, cache starts at %.3f um" $buffer_east $cache_west]

# Facing pin edges: the pins of R0 lie west, of MY east; each faces the
# pin edge of a mirrored macro across a channel of 10 um or more
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set east [expr {[$inst getOrient] eq "MY"}]
  set pin_x [expr {$east ? [$box xMax] : [$box xMin]}]
  set nearest ""
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$east ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set nearest $other
      set gap $distance
    }
  }
  set facing [expr {$nearest ne "" && [$nearest getOrient] eq ($east ? "R0" : "MY")}]
  ::check "[$inst getName] pins face a channel" [expr {$facing && [::um $gap] >= 10.0}] \
    [expr {$nearest eq "" ? "no macro beside the pins" : [format "%.3f um to %s %s" [::um $gap] [$nearest getName] [$nearest getOrient]]}]
  if {$facing && $east} {
    dict set channels [[$nearest getBBox] xMin] $pin_x
  }
}

# Space beside each macro: none, 14 um or more for rows, or a gap with no row in it
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west  {set gap [expr {[$box xMin] - [$core xMin]}]}
      east  {set gap [expr {[$core xMax] - [$box xMax]}]}
      south {set gap [expr {[$box yMin] - [$core yMin]}]}
      north {set gap [expr {[$core yMax] - [$box yMax]}]}
    }
    set facing_box $box
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      set beside_x [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
      set beside_y [expr {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]}]
      switch $side {
        west  {set other_gap [expr {$beside_x && [$other_box xMax] <= [$box xMin] ? [$box xMin] - [$other_box xMax] : $gap}]}
        east  {set other_gap [expr {$beside_x && [$other_box xMin] >= [$box xMax] ? [$other_box xMin] - [$box xMax] : $gap}]}
        south {set other_gap [expr {$beside_y && [$other_box yMax] <= [$box yMin] ? [$box yMin] - [$other_box yMax] : $gap}]}
        north {set other_gap [expr {$beside_y && [$other_box yMin] >= [$box yMax] ? [$other_box yMin] - [$box yMax] : $gap}]}
      }
      if {$other_gap < $gap} {
        set gap $other_gap
        set facing_box $other_box
      }
    }

    # Take the gap where the two faces overlap
    set low_x [expr {max([$box xMin], [$facing_box xMin])}]
    set high_x [expr {min([$box xMax], [$facing_box xMax])}]
    set low_y [expr {max([$box yMin], [$facing_box yMin])}]
    set high_y [expr {min([$box yMax], [$facing_box yMax])}]
    switch $side {
      west  {set space [list [expr {[$box xMin] - $gap}] $low_y [$box xMin] $high_y]}
      east  {set space [list [$box xMax] $low_y [expr {[$box xMax] + $gap}] $high_y]}
      south {set space [list $low_x [expr {[$box yMin] - $gap}] $high_x [$box yMin]]}
      north {set space [list $low_x [$box yMax] $high_x [expr {[$box yMax] + $gap}]]}
    }
    set gap [::um $gap]
    if {$gap >= 0.1 && $gap < 14.0} {
      lassign $space left bottom right top
      set rows_inside 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
          incr rows_inside
        }
      }
      ::check "[$inst getName] $side space" [expr {$rows_inside == 0}] \
        [format "%.3f um, %d rows inside" $gap $rows_inside]
    }
  }
}
puts "check_floorplan: space beside the macros checked on four sides"

# Rows: none under 14 um, so that every row segment holds cells and taps
set shortest ""
foreach row [$block getRows] {
  set length [::um [[$row getBBox] dx]]
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
  }
}
::check "shortest row" [expr {$shortest ne "" && $shortest >= 14.0}] [format "%.3f um" $shortest]

# Keep-outs: no cell inside a macro's halo, a soft blockage in every channel
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell yMax]} {
      incr intruders
    }
  }
}
::check "macro halos" [expr {$intruders == 0}] "$intruders cells inside a halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
dict for {channel_east channel_west} $channels {
  set mouths 0
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {[$blockage isSoft] && [$region xMin] >= $channel_west - 0.1 * $dbu && [$region xMax] <= $channel_east} {
      incr mouths
    }
  }
  ::check [format "soft blockage in the channel at %.3f um" [::um $channel_west]] [expr {$mouths > 0}] "$mouths found"
}

# Supplies: every cell's supply pins on a net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
::check "supply pins connected" [expr {$unconnected == 0}] "$unconnected unconnected"

# Pin sides and layers
set sides {
  tap_*      west  M4
  coef_*     east  M4
  slot_*     north M5
  clk_slot   north M5
  scan_*     south M5
  test_mode  south M5
  rst_n      south M5
  clk_scan   south M5
  clk_dsp    south M5
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side layer} $sides {
    if {[string match $pattern $name]} {
      set expected [list $side $layer]
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set side ""
      if {[$shape xMin] <= [$die xMin]} {set side west}
      if {[$shape xMax] >= [$die xMax]} {set side east}
      if {[$shape yMin] <= [$die yMin]} {set side south}
      if {[$shape yMax] >= [$die yMax]} {set side north}
      if {[list $side $layer] ne $expected} {
        lappend misplaced "$name on $side $layer"
      } else {
        incr placed
      }
      if {$name eq "clk_dsp"} {
        set centre [expr {([$shape xMin] + [$shape xMax] - [$die xMin] - [$die xMax]) / 2.0}]
        ::check "clk_dsp at the centre of the south edge" [expr {abs([::um $centre]) <= 1.0}] \
          [format "%.3f um from the centre" [::um $centre]]
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
  }
}
::check "pin sides" [expr {$misplaced eq ""}] \
  [expr {$misplaced eq "" ? "$placed signal pins on their edges" : [join [lrange $misplaced 0 9] ", "]}]

# Routing layers: signals M2 to M7, nothing on M8 or M9
set top [[$tech findLayer M7] getRoutingLevel]
foreach variable {IO_PLACER_H IO_PLACER_V} {
  set layer [$tech findLayer $::env($variable)]
  ::check "$variable" [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top}] $::env($variable)
}
::check "MIN_ROUTING_LAYER is M2" [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] $::env(MIN_ROUTING_LAYER)
::check "MAX_ROUTING_LAYER is M7" [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] $::env(MAX_ROUTING_LAYER)
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [[$shape getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top} {
        dict incr above "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        dict incr above "[$bterm getName] pin [[$shape getTechLayer] getName]"
      }
    }
  }
}
::check "nothing above M7" [expr {[dict size $above] == 0}] \
  [expr {[dict size $above] == 0 ? "supply and signal shapes on M7 and below" : [dict keys $above]}]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
