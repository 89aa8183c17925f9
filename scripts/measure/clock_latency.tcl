# clk_dsp latency at one corner, the slow one unless MEASURE_CORNER is fast

set odb_file $::env(MEASURE_ODB)
puts "$::measure: database $odb_file"
read_db $odb_file

# Read one corner's libraries
set ::measure_corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "slow"}]
if {$::measure_corner ni {slow fast}} {
  error "$::measure: corner '$::measure_corner' is neither slow nor fast"
}
puts "$::measure: $::measure_corner corner"
foreach library $::env([string toupper $::measure_corner]_LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the flow constraints as after the clock tree
set ::clock_tree_built 1
puts "$::measure: constraints $::env(PST_SDC_FILE), clocks propagated"
read_sdc $::env(PST_SDC_FILE)

# Read or estimate the parasitics
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  puts "$::measure: parasitics $::env(MEASURE_SPEF)"
  read_spef $::env(MEASURE_SPEF)
} else {
  puts "$::measure: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Read the schedule table
set schedule_file $::env(MEASURE_SCHEDULE)
puts "$::measure: schedule $schedule_file"
set schedule {}
set channel [open $schedule_file]
set header ""
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [lmap field [split $line ,] {string trim $field}]
  if {$header eq ""} {
    set header $fields
    if {$header ne {pins offset_ps direction check path}} {
      error "$::measure: $schedule_file has the header '$line', not 'pins,offset_ps,direction,check,path'"
    }
    continue
  }
  if {[llength $fields] < 5 || [lindex $fields 2] ni {from to} || [lindex $fields 3] ni {setup hold} ||
      !([lindex $fields 1] eq "-" || [string is double -strict [lindex $fields 1]])} {
    error "$::measure: $schedule_file has an unreadable row '$line'"
  }
  lappend schedule [list {*}[lrange $fields 0 3] [join [lrange $fields 4 end] ", "]]
}
close $channel

# Take the rising clk_dsp arrival at a pin in ps, the latest for max and the earliest for min
# The search is brought up to date first, because a clock latency set or
# unset since the last search leaves every pin without arrivals until then.
# Only propagated clock arrivals count, so a data arrival at the pin is never
# taken for its clock.
proc clock_arrival {pin min_max} {
  sta::find_timing
  set arrival ""
  set others {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp "${min_max} clk_dsp \\^ \\(clock prop\\)" $tag]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
          set arrival $time
        }
      } else {
        set other [regsub { (clk_src|crpr_pin) .*} [regsub {^\S+ \S+ \S+ } $tag {}] {}]
        lappend others [expr {[string match "*(clock*" $other] ? $other : "$other data"}]
      }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    set others [expr {[llength $others] ? [join [lsort -unique $others] ", "] : "none"}]
    error "$::measure: no propagated clk_dsp $min_max arrival at [get_full_name $pin], other arrivals there: $others"
  }
  return $arrival
}

# Find the scheduled pins, row by row
set scheduled {}
set row_pins {}
foreach row $schedule {
  set pins [get_pins -quiet [lindex $row 0]]
  if {[llength $pins] == 0} {
    error "$::measure: schedule row '[lindex $row 0]' matches no pin"
  }
  lappend row_pins $pins
  foreach pin $pins {
    dict set scheduled [get_full_name $pin] 1
  }
}

# Time the design
sta::find_timing

# Measure the port
set port_arrival [clock_arrival [sta::find_pin clk_dsp] max]
puts [format "$::measure: clk_dsp arrival %.1f ps at the port, ahead of its driving cell" $port_arrival]

# Measure every clk_dsp flop but the scheduled ones, late and early
set latencies {}
set early_latencies {}
set excluded 0
foreach pin [all_registers -edge_triggered -clock_pins -clock clk_dsp] {
  set name [get_full_name $pin]
  if {[dict exists $scheduled $name]} {
    incr excluded
    continue
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set late [clock_arrival $pin max]
  set early [clock_arrival $pin min]
  dict set latencies $name [expr {$late - $port_arrival}]
  dict set early_latencies $name [expr {$early - $port_arrival}]
}
if {[dict size $latencies] < 1000} {
  error "$::measure: only [dict size $latencies] clk_dsp flops found"
}
set values [lsort -real [dict values $latencies]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set early_mean [expr {[tcl::mathop::+ {*}[dict values $early_latencies]] / [dict size $early_latencies]}]
puts [format "$::measure: %d clk_dsp flops measured, %d with a scheduled offset left out" [dict size $latencies] $excluded]
puts [format "$::measure: mean flop latency %.1f ps late, %.1f ps early" $mean $early_mean]
