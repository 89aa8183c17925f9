# pst macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Snap x to the site grid and y to the rows and the M4 pin tracks
proc ::macro_grid_x {x direction} {
  set sites [expr {$x / 0.054}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$sites * 0.054}]
}
proc ::macro_grid_y {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

# Find the macros by master and path
proc ::macro_bank {inst} {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "pst macros: no bank index in [$inst getName]"
  }
  return $bank
}
set buffer {}
set cache {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob -- [$inst getName] {
    u_tbuf.* {lappend buffer $inst}
    u_cache.* {lappend cache $inst}
    default {error "pst macros: [$inst getName] belongs to no planned group"}
  }
}
if {[llength $buffer] != 4 || [llength $cache] != 12} {
  error "pst macros: found [llength $buffer] buffer and [llength $cache] cache macros, planned 4 and 12"
}

# Place one macro, pins east (MY) or west (R0)
proc ::macro_put {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "pst macros: %-40s %-24s %3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# Channel between facing pin edges, strip beside the tap, strip for the extrapolator
set channel 15.0
set tap_strip 20.0
set east_strip 25.0
set mouth 5.0
set min_strip 14.0

# Gap between stacked macros
# Each macro's lowest output pin lies 0.048 um above its bottom edge, too
# close to the obstruction of a macro abutting below on M4 (ten spacing
# violations that detailed routing could not clear, run 22). The gap is a
# whole number of M4 tracks, and the row halo leaves no row inside it.
set stack_gap 1.152

# Buffer at the west: two columns of two, pins facing one channel
set buffer [lsort -command {apply {{a b} {expr {[::macro_bank $a] - [::macro_bank $b]}}}} $buffer]
set width [expr {[[[lindex $buffer 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $buffer 0] getMaster] getHeight] / double($dbu)}]
set buffer_left [::macro_grid_x [expr {$core_left + $tap_strip}] up]
set buffer_right [::macro_grid_x [expr {$buffer_left + $width + $channel}] up]
set buffer_bottom [::macro_grid_y [expr {($core_bottom + $core_top) / 2 - $height}]]
set buffer_top [expr {$buffer_bottom + 2 * $height + $stack_gap}]
::macro_put [lindex $buffer 0] $buffer_left $buffer_bottom MY
::macro_put [lindex $buffer 1] $buffer_left [expr {$buffer_bottom + $height + $stack_gap}] MY
::macro_put [lindex $buffer 2] $buffer_right $buffer_bottom R0
::macro_put [lindex $buffer 3] $buffer_right [expr {$buffer_bottom + $height + $stack_gap}] R0
set mouths [list \
  [list [expr {$buffer_left + $width}] $buffer_bottom $buffer_right [expr {$buffer_bottom + $mouth}]] \
  [list [expr {$buffer_left + $width}] [expr {$buffer_top - $mouth}] $buffer_right $buffer_top]]

# Cache at the east: one column a bank (U, D, TQ from the south edge up),
# two mirrored pairs each facing a channel
set banks {}
foreach inst $cache {
  dict lappend banks [::macro_bank $inst] $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  error "pst macros: cache banks [dict keys $banks], planned 0 to 3"
}
set column_x [::macro_grid_x [expr {$core_right - $east_strip - $width}] down]
set columns {}
foreach orient {R0 MY R0 MY} {
  set columns [linsert $columns 0 [list $column_x $orient]]
  if {$orient eq "R0"} {
    set column_x [::macro_grid_x [expr {$column_x - $channel - $width}] down]
  } else {
    set column_x [::macro_grid_x [expr {$column_x - $width}] down]
  }
}
set cache_top $core_bottom
foreach bank {0 1 2 3} column $columns {
  lassign $column x orient
  set y $core_bottom
  foreach inst [lsort -command {apply {{a b} {
      set order {fakeram_256x64 0 fakeram7_256x32 1}
      set by_master [expr {[dict get $order [[$a getMaster] getName]] - [dict get $order [[$b getMaster] getName]]}]
      expr {$by_master != 0 ? $by_master : [string compare [$a getName] [$b getName]]}
    }}} [dict get $banks $bank]] {
    set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    # Align narrow macros to the column's pin edge
    set macro_x $x
    if {$orient eq "MY"} {
      set macro_x [::macro_grid_x [expr {$x + $width - $macro_width}] down]
    }
    ::macro_put $inst $macro_x $y $orient
    set y [expr {$y + $macro_height + $stack_gap}]
  }
  set y [expr {$y - $stack_gap}]
  set cache_top [expr {max($cache_top, $y)}]
}
set cache_left [lindex $columns 0 0]
set cache_right [expr {[lindex $columns end 0] + $width}]
foreach pair {{0 1} {2 3}} {
  set channel_left [expr {[lindex $columns [lindex $pair 0] 0] + $width}]
  set channel_right [lindex $columns [lindex $pair 1] 0]
  lappend mouths [list $channel_left [expr {$cache_top - $mouth}] $channel_right $cache_top]
}

# Check every macro against the core and the other macros
set boxes {}
foreach inst [concat $buffer $cache] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "pst macros: [$inst getName] lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "pst macros: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend boxes $inst $box
}
puts "pst macros: 16 macros inside the core, none overlapping"

# Check the strips beside the macros
foreach {name size} [list \
    "tap strip" [expr {$buffer_left - $core_left}] \
    "strip south of the buffer" [expr {$buffer_bottom - $core_bottom}] \
    "strip north of the buffer" [expr {$core_top - $buffer_top}] \
    "loop region" [expr {$cache_left - $buffer_right - $width}] \
    "strip north of the cache" [expr {$core_top - $cache_top}] \
    "strip east of the cache" [expr {$core_right - $cache_right}]] {
  puts [format "pst macros: %-26s %7.3f um" $name $size]
  if {$size < $min_strip} {
    error "pst macros: $name is [format %.3f $size] um, under $min_strip um"
  }
}

# Keep the channel mouths clear of cells in global placement
foreach region $mouths {
  create_blockage -soft -region $region
}
