# Hold-buffer area

set odb_file $::env(MEASURE_ODB)
set limit $::env(MEASURE_HOLD_LIMIT)
puts "hold_buffers: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum hold buffers and all standard cells, fill, decap and taps left out
# Hold repair names each buffer that it inserts hold<N>.
set hold_area 0.0
set hold_count 0
set hold_masters {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      error "hold_buffers: [$inst getName] is a $name, not a buffer or delay cell"
    }
    incr hold_count
    dict incr hold_masters $name
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$area <= 0} {
  error "hold_buffers: no standard cells in $odb_file"
}

# Refuse a database without hold repair, since a share of zero would pass unseen
if {$hold_count == 0} {
  puts "hold_buffers: FAIL no hold<N> cells, so hold repair has not run on this database or names its buffers otherwise"
  exit 1
}

# Report the share
puts "hold_buffers: $hold_count hold buffers"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts [format "hold_buffers:   %6d %s" $count $master]
}
set share [expr {100.0 * $hold_area / $area}]
puts [format "hold_buffers: FIGURE hold_buffer_area_pct %.2f (%.1f of %.1f um2 of standard cells, limit %s%%)" \
  $share $hold_area $area $limit]

if {$share > $limit} {
  puts "hold_buffers: FAIL"
  exit 1
}
puts "hold_buffers: PASS"
