# clk_dsp insertion delay and skew

set ::measure clock_tree
source [file join [file dirname [info script]] clock_latency.tcl]
set insertion_limit $::env(MEASURE_INSERTION_LIMIT)
set skew_limit $::env(MEASURE_SKEW_LIMIT)

# List the earliest and latest flops
set order [lsort -stride 2 -index 1 -real $latencies]
foreach {name latency} [lrange $order 0 19] {
  puts [format "$::measure:   earliest %7.1f ps  %s" $latency $name]
}
foreach {name latency} [lrange $order end-19 end] {
  puts [format "$::measure:   latest   %7.1f ps  %s" $latency $name]
}

# Judge insertion and skew
set insertion [lindex $values end]
set skew [expr {[lindex $values end] - [lindex $values 0]}]
puts [format "$::measure: FIGURE clock_insertion_delay_ps %.1f (limit %s ps)" $insertion $insertion_limit]
puts [format "$::measure: FIGURE clock_skew_ps %.1f (%.1f to %.1f ps, limit %s ps)" \
  $skew [lindex $values 0] [lindex $values end] $skew_limit]
set failed 0
if {$insertion > $insertion_limit} {
  puts "$::measure: FAIL insertion delay"
  incr failed
}
if {$skew > $skew_limit} {
  puts "$::measure: FAIL skew"
  incr failed
}
if {$failed} {
  exit 1
}
puts "$::measure: PASS"
