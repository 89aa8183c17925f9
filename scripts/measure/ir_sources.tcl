# IR feed points on the M7 straps

set odb_file $::env(MEASURE_ODB)
set output_file $::env(MEASURE_IR_SOURCES)
set pitch $::env(MEASURE_M8_PITCH)
set offsets [list VDD $::env(MEASURE_M8_VDD_OFFSET) VSS $::env(MEASURE_M8_VSS_OFFSET)]
puts "ir_sources: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[[[[ord::get_db] getTech] findLayer M7] getDirection] ne "VERTICAL"} {
  error "ir_sources: M7 is not vertical, so M8 straps would not cross it"
}

# Collect the M7 straps and cross them with the chip's M8 straps
set points {}
foreach {name offset} $offsets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ir_sources: no net $name"
  }
  set straps 0
  set net_points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire getDX] > [$wire getDY]} {
        continue
      }
      incr straps
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set crossed 0
      for {set y [expr {[$die yMin] / double($dbu) + $offset}]} {$y <= [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
        if {$y * $dbu >= [$wire yMin] && $y * $dbu <= [$wire yMax]} {
          lappend net_points [format {["M7", %.3f, %.3f]} $x $y]
          incr crossed
        }
      }
      if {$crossed == 0} {
        error [format "ir_sources: the %s strap at x = %.3f um meets no M8 strap" $name $x]
      }
    }
  }
  if {$straps == 0} {
    error "ir_sources: $name has no M7 strap in $odb_file"
  }
  puts "ir_sources: $name [llength $net_points] feed points on $straps M7 straps"
  puts "ir_sources: FIGURE ir_sources_[string tolower $name] [llength $net_points]"
  dict set points $name $net_points
}

# Write the TOML fragment
file mkdir [file dirname $output_file]
set channel [open $output_file w]
puts $channel "# IR feed points of the chip's M8 straps on the M7 straps"
puts $channel "# Written by scripts/measure/ir_sources.tcl from [file normalize $odb_file]."
puts $channel "# The chip's M8 is taken as one VDD and one VSS strap every $pitch um, VDD $::env(MEASURE_M8_VDD_OFFSET) um and VSS $::env(MEASURE_M8_VSS_OFFSET) um above the die's lower edge."
puts $channel "\[power\]"
foreach name {VDD VSS} {
  puts $channel "sources.$name = \["
  puts $channel "  [join [dict get $points $name] ",\n  "],"
  puts $channel "\]"
}
close $channel
puts "ir_sources: wrote $output_file"
puts "ir_sources: PASS"
