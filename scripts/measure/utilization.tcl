# Utilization of a database

set odb_file $::env(MEASURE_ODB)
set target $::env(PST_UTILIZATION)
set tolerance $::env(MEASURE_UTILIZATION_TOLERANCE)
puts "utilization: database $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the areas by kind, fill and decap left out
set cells 0.0
set taps 0.0
set macros 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    incr left_out
  } elseif {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } elseif {[string match CORE* $type]} {
    set cells [expr {$cells + $area}]
  } else {
    error "utilization: [$inst getName] has master [$master getName] of unexpected type $type"
  }
}
puts [format "utilization: standard cells %.1f um2, taps %.1f um2, macros %.1f um2; %d fill and decap cells left out" \
  $cells $taps $macros $left_out]

# Divide by the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $macros <= 0 || $cells <= 0} {
  error "utilization: empty core, cells or macros in $odb_file"
}
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
puts [format "utilization: FIGURE utilization_pct %.2f (a %.1f um2 core, target %s%% +/- %s)" \
  $utilization $core_area $target $tolerance]

if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
