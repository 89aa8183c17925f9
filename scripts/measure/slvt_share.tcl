# SLVT share of the standard cells

set odb_file $::env(MEASURE_ODB)
set limit $::env(MEASURE_SLVT_LIMIT)
puts "slvt_share: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count standard cells by threshold voltage, fill, decap and taps left out
set flavours {L 0 R 0 SL 0 SRAM 0}
set areas {L 0.0 R 0.0 SL 0.0 SRAM 0.0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name] || [string match FILLER* $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    error "slvt_share: [$inst getName] has master $name, which is no ASAP7 standard cell"
  }
  dict incr flavours $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report the shares
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  error "slvt_share: no standard cells in $odb_file"
}
puts "slvt_share: $cells standard cells counted; $left_out fill, decap and tap cells left out"
foreach flavour {L R SL SRAM} {
  puts [format "slvt_share: %-4s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set area_share [expr {100.0 * [dict get $areas SL] / $area}]
puts [format "slvt_share: FIGURE slvt_cells_pct %.2f (limit %s%% of cells)" $share $limit]
puts [format "slvt_share: FIGURE slvt_area_pct %.2f" $area_share]

if {$share > $limit} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
