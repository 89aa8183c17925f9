# Scheduled clk_dsp offsets

set ::measure clock_offsets
set offset_limit $::env(MEASURE_OFFSET_LIMIT)
if {![string is double -strict $offset_limit] || $offset_limit <= 0} {
  error "$::measure: offset limit '$offset_limit' is not a positive number of ps"
}
source [file join [file dirname [info script]] clock_latency.tcl]
if {[llength $schedule] == 0} {
  error "$::measure: $schedule_file has no rows"
}

# The check of this corner: setup at the slow one, hold at the fast one
set check [expr {$::measure_corner eq "slow" ? "setup" : "hold"}]
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# Worst slack of the clk_dsp paths from or to some pins at this corner's check, in ps
# Paths from the pins are launched at them (the macros' reads); paths to them
# end at the data inputs of their cells (the macros' writes and addresses).
proc served_slack {direction pins} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -from $pins -path_delay $::path_delay -group_path_count 1]
    set clock_property startpoint_clock
  } else {
    set ends [find_timing_paths -to [get_cells -of_objects $pins] -path_delay $::path_delay -group_path_count 1]
    set clock_property endpoint_clock
  }
  set worst ""
  foreach end $ends {
    if {[get_name [get_property $end $clock_property]] eq "clk_dsp"} {
      set slack [expr {[get_property $end slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
  }
  if {$worst eq ""} {
    error "$::measure: no clk_dsp $::check path $direction the pins"
  }
  puts [format "$::measure:   %s %s worst path %s to %s, %.1f ps" $::check $direction \
    [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]] $worst]
  return $worst
}

# Measure every row before any latency is set
set row_arrivals [lmap pins $row_pins {
  lmap pin $pins {list $pin [clock_arrival $pin max] [clock_arrival $pin min]}
}]

# Judge each row, and time its paths both ways
set table {}
set failed 0
set served_rows 0
foreach row $schedule pins $row_pins arrivals $row_arrivals {
  lassign $row pattern planned served_direction served_check path
  puts "$::measure: row $pattern, $served_direction, $served_check, $path"
  set offsets {}
  foreach arrival $arrivals {
    lassign $arrival pin late early
    set offset [expr {$late - $port_arrival - $mean}]
    lappend offsets $offset
    if {[llength $pins] <= 32} {
      puts [format "$::measure:   %+7.1f ps  %s" $offset [get_full_name $pin]]
    }
    if {abs($offset) > $offset_limit} {
      puts [format "$::measure:   FAIL %s offset %+.1f ps" [get_full_name $pin] $offset]
      incr failed
    }
  }
  set offsets [lsort -real $offsets]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  puts [format "$::measure:   %d pins, offsets %+.1f to %+.1f ps, mean %+.1f ps, planned %s" \
    [llength $pins] $low $high $average $planned]

  foreach direction {from to} {
    # Time the paths as built
    set with [served_slack $direction $pins]

    # Time them again with each pin at its own latency, then at the mean
    # A pin with a set latency is an ideal clock pin and loses its clock
    # reconvergence credit, so only these two compare the offset alone.
    foreach arrival $arrivals {
      lassign $arrival pin late early
      set_clock_latency -max $late $pin
      set_clock_latency -min $early $pin
    }
    set ideal [served_slack $direction $pins]
    set_clock_latency -max [expr {$mean + $port_arrival}] $pins
    set_clock_latency -min [expr {$early_mean + $port_arrival}] $pins
    set without [served_slack $direction $pins]
    unset_clock_latency $pins
    sta::find_timing

    set served [expr {$direction eq $served_direction && $check eq $served_check}]
    incr served_rows $served
    set paths [expr {$direction eq "from" ? "launched at the pins (reads)" : "ending at the macros' inputs"}]
    lappend table [list $pattern [format "%+.0f to %+.0f" $low $high] $check $paths \
      [expr {$served ? "served: $path" : "-"}] [format "%.1f" $with] [format "%.1f" $ideal] [format "%.1f" $without]]
  }
}

# Print the table for the specification
puts "$::measure: $check slack in ps at the $::measure_corner corner: as built, with the pins at their own latencies as ideal clocks, and at the mean"
set widths {0 0 0 0 0 0 0 0}
set heading {sinks {offset (ps)} check paths {path served} {slack with} {with, ideal} {slack without}}
foreach line [concat [list $heading] $table] {
  set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}]]
puts $rule
puts [string trimright [join [lmap width $widths field $heading {format "%-${width}s" $field}]]]
puts $rule
foreach line $table {
  puts [string trimright [join [lmap width $widths field $line {format "%-${width}s" $field}]]]
}
puts $rule
puts "$::measure: FIGURE served_rows_$::measure_corner $served_rows"

puts "$::measure: FIGURE scheduled_offset_rows [llength $schedule] (each offset within +/-$offset_limit ps)"
if {$failed} {
  puts "$::measure: FAIL $failed pins outside +/-$offset_limit ps"
  exit 1
}
puts "$::measure: PASS"
