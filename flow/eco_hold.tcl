# Hold buffers on the routed database, after the ECO route
#
# The clock slew repair (flow/eco_clock.tcl) changes its registers' clock
# after every timing repair of flow/eco.tcl, so the ECO route's extraction
# is the first timing that sees the change. In run 37 the repair's new
# buffer, driven by the old leaf net, brought its four registers' clock
# 16 to 21 ps later at the fast corner, and the paths into them read down
# to -3.1 ps of hold on that extraction (+17.2 ps and more on run 35's
# route), which no threshold step could mend (flow/eco_trim.tcl).
#
# This step reads the ECO route's database and extraction. Each register
# or macro input whose hold slack at either corner lies under
# PST_ECO_HOLD_SWAP_TARGET ps gets a hold buffer (PST_ECO_HOLD_BUFFER,
# named hold<N> as the flow's hold repair names its buffers) in front of
# it, beside its pin, if its setup slack at the slow corner is at least
# PST_ECO_HOLD_SWAP_SETUP ps. The buffers are legalized with every other
# cell held in place. The driving net and the new net lose their wires,
# and flow/eco_route.tcl routes them again and reports the timing on their
# new extraction; the Makefile runs that route only when this step writes
# its list of buffers (5_2_route_eco_hold.txt). An endpoint that a buffer
# cannot serve (an output port, or too little setup) is listed and left to
# sign-off.
#
# Timing read after an insertion has no parasitics on the two changed
# nets, so the slack printed for each buffer is an estimate; the route's
# extraction decides.

source [file join [file dirname [info script]] eco_timing.tcl]
source $::env(SCRIPTS_DIR)/load.tcl

set list_file $::env(RESULTS_DIR)/5_2_route_eco_hold.txt
file delete -force $list_file

load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spef $::env(RESULTS_DIR)/5_2_route_eco_after.spef
if {![file exists $spef]} {
  puts "pst eco hold: no extraction of an ECO route ($spef), nothing to do"
  exit
}
pst_eco_read_spef $spef
pst_eco_slack "routed"

set target $::env(PST_ECO_HOLD_SWAP_TARGET)
set setup_floor $::env(PST_ECO_HOLD_SWAP_SETUP)
set master [$db findMaster $::env(PST_ECO_HOLD_BUFFER)]
if {$master eq "NULL"} {
  error "pst eco hold: no master $::env(PST_ECO_HOLD_BUFFER)"
}
# One Liberty cell of the buffer: each corner's library holds one
set lib_cell [lindex [get_lib_cells $::env(PST_ECO_HOLD_BUFFER)] 0]

# Next free hold<N> number
set next 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
    set next [expr {$number + 1}]
  }
}

# Endpoints under the target, worst first, each with its worst slack over
# both corners (path slacks read in the constraints' unit, ps)
set ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
    dict set ends $name [list $pin $slack]
  }
}
puts "pst eco hold: [dict size $ends] endpoints under $target ps of hold"
if {[dict size $ends] == 0} {
  puts "pst eco hold: no hold buffer needed, database left as it is"
  exit
}

# New nets need guides for the detailed route: incremental global routing
# gives the nets that the insertions change new guides at its end, as in
# flow/eco.tcl (without them the route left the new nets unrouted)
global_route -start_incremental

set added {}
set changed_nets {}
set left 0
set stream [open $list_file.partial w]
dict for {name entry} $ends {
  lassign $entry pin slack
  if {[$pin is_top_level_port]} {
    puts [format "pst eco hold: %s, %.2f ps, is a port: left to sign-off" $name $slack]
    incr left
    continue
  }
  set setup_path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $setup_path] == 0} {
    error "pst eco hold: no setup path to $name"
  }
  set setup [get_property [lindex $setup_path 0] slack]
  if {$setup < $setup_floor} {
    puts [format "pst eco hold: %s, %.2f ps, has %.1f ps of setup: left to sign-off" \
      $name $slack $setup]
    incr left
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set buffer_name "hold$next"
  incr next
  # insert_buffer appends a number to the names it is given; the buffer is
  # found as the new driver of the pin and renamed
  insert_buffer -buffer_cell $lib_cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name pst_eco_hold -net_name net_$buffer_name
  set new_net [$iterm getNet]
  set driver [$new_net getFirstOutput]
  if {$new_net eq $old_net || $driver eq "NULL" || [[$driver getInst] getMaster] ne $master} {
    error "pst eco hold: insert_buffer put no $::env(PST_ECO_HOLD_BUFFER) in front of $name"
  }
  set buffer [$driver getInst]
  if {![$buffer rename $buffer_name]} {
    error "pst eco hold: cannot name [$buffer getName] $buffer_name"
  }
  lassign [$buffer getLocation] bx by
  set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
  if {$distance > 10} {
    error [format "pst eco hold: %s placed %.1f um from the pin %s" $buffer_name $distance $name]
  }
  lappend added $buffer
  lappend changed_nets $old_net $new_net
  puts $stream "$buffer_name $name"
  puts [format "pst eco hold: %s (%s) in front of %s, hold %.2f ps, setup %.1f ps, driven by %s" \
    $buffer_name [$master getName] $name $slack $setup [$old_net getName]]
}
close $stream

if {$added eq {}} {
  file delete -force $list_file.partial
  puts "pst eco hold: $left endpoints left to sign-off, no buffer added"
  exit
}

# Legalize the new buffers alone: every other cell is held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -resistance_aware
foreach buffer $added {
  lassign [$buffer getLocation] x y
  puts [format "pst eco hold: %s placed at %.3f %.3f um" [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Estimated timing: the changed nets have no parasitics here
sta::find_timing
pst_eco_slack "buffered"
dict for {name entry} $ends {
  lassign $entry pin
  if {[$pin is_top_level_port]} {
    continue
  }
  set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $path]} {
    puts [format "pst eco hold: %s, %.2f ps estimated" $name [get_property [lindex $path 0] slack]]
  }
}

# Take the wires off the changed nets; flow/eco_route.tcl routes them
set names {}
foreach net $changed_nets {
  if {[lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "pst eco hold: [llength $added] hold buffers added, $left endpoints left to sign-off, [llength $names] nets to route again"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
file rename -force $list_file.partial $list_file
