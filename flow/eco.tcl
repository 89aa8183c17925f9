# Timing ECO on the routed database

source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the routed parasitics
# flow/eco_extract.tcl extracts them in a process of its own, because
# extract_parasitics drops the router's patch shapes from the wires it
# reads, and the ECO keeps the wires of every net it does not touch. The
# SPEF is read for each corner. Timing read straight after
# extract_parasitics does not match the final report, and one read for both
# corners left fast-corner hold a few ps off sign-off.
pst_eco_read_spef $::env(RESULTS_DIR)/5_2_route_eco_before.spef
pst_eco_slack "routed"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# Note every instance before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Repair setup by threshold swaps first
# A threshold swap changes no pin shape, since the kit's LVT and SLVT views of
# a cell differ only in the implant layer, so it needs no new route. The
# resizer's swap needs incremental global routing running: outside it the
# swap's database callback stopped the process (SIGSEGV, run 30).
repair_timing -setup -setup_margin $::env(PST_ECO_SETUP_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp \
  -max_iterations $::env(PST_ECO_ITERATIONS) -verbose

# Take back every change but a threshold swap
# The vt_swap sequence also resized one cell and swapped the pins of two in
# release run 33; a new size has other pin shapes, and swapped pins other
# connections, which the routed wires do not fit.
set reverted 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    error "pst eco: [$inst getName] was added by the threshold swaps"
  }
  set old_master [lindex [dict get $before [$inst getName]] 0]
  set master [[$inst getMaster] getName]
  if {$old_master ne $master && [regsub {_(L|SL|R)$} $old_master ""] ne [regsub {_(L|SL|R)$} $master ""]} {
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    puts "pst eco: $master taken back to $old_master at [$inst getName]"
    incr reverted
  }
}
puts "pst eco: $reverted changes other than threshold swaps taken back"
pst_eco_slack "swapped"

# Repair hold by slower thresholds, which keep every wire (flow/hold_repair.tcl)
pst_hold_slower_swaps $::env(PST_ECO_HOLD_SWAP_TARGET) $::env(PST_ECO_HOLD_SWAP_SETUP) 20
pst_eco_slack "slowed"

# Keep every wire when the swaps leave no setup, slew, capacitance or clock
# slew to repair
# In this process a swap takes the wires off the swapped cell's nets (7
# swaps left 21 nets without wires in run 30), so with setup, slew and
# capacitance met the swaps are only listed, and flow/eco_route.tcl applies
# them to the routed database in a process without global routing, which
# keeps every wire.
# Setup and hold misses left by the swaps are reported and left to sign-off:
# they need buffers or new sizes and new wires, and the buffering path below
# stops on the routed database (RSZ-0074, "failed to build tree from global
# routes", in release run 33's ECO, since the database holds no global
# routes for incremental routing to start from). The global-route hook's
# margins are what keep setup and hold after the route.
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  if {$setup < 0} {
    puts [format "pst eco: setup misses left for sign-off at the %s corner, worst %.1f ps" $corner $setup]
  }
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {$hold < $::env(PST_ECO_HOLD_MARGIN)} {
    puts [format "pst eco: hold misses left for sign-off at the %s corner, worst %.1f ps" $corner $hold]
  }
}
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "pst eco: $slew_violations slew and $cap_violations capacitance violations after the swaps"

# Find registers with too slow a clock edge (flow/eco_clock.tcl)
set clock_groups [pst_eco_clock_find]

set swap_list $::env(RESULTS_DIR)/5_2_route_eco_swaps.txt
file delete -force $swap_list
set design_repair [expr {$slew_violations > 0 || $cap_violations > 0}]
if {!$design_repair && [dict size $clock_groups] == 0} {
  set stream [open $swap_list w]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [lindex [dict get $before [$inst getName]] 0]
    set master [[$inst getMaster] getName]
    if {$old_master ne $master} {
      puts $stream "[$inst getName] $master"
      puts "pst eco: swap [$inst getName] $old_master to $master"
      incr count
    }
  }
  close $stream
  puts "pst eco: $count threshold swaps only, 0 nets to route again"
  exit
}

# With slew or capacitance violations, repair the design
# A clock slew repair alone leaves timing to the route step's extraction.
if {$design_repair} {
  # Repair capacitance and slew with a margin
  # Sign-off's extraction read one pin 0.54 fF over its limit where this one
  # read it under, so design repair keeps a margin.
  repair_design -cap_margin $::env(PST_ECO_CAP_MARGIN) -slew_margin $::env(PST_ECO_SLEW_MARGIN) -verbose

  # Repair what setup the swaps left by sizing
  # Buffering, cloning and pin swaps would move cells after the route. Scan
  # flops may take a stronger scan flop of the same kind, which keeps the
  # chains.
  unset_dont_use [get_lib_cells */SDFH*]
  repair_timing -setup -setup_margin $::env(PST_ECO_SETUP_MARGIN) \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down \
    -max_iterations $::env(PST_ECO_ITERATIONS) -verbose
  set_dont_use [get_lib_cells */SDFH*]

  # Repair hold at both corners, in rounds (flow/hold_repair.tcl)
  pst_repair_hold $::env(PST_ECO_HOLD_MARGIN) eco
}

# Give the registers found above a buffer of their own, last, since the
# nets it changes lose their parasitics (flow/eco_clock.tcl)
set clock_nets [pst_eco_clock_apply $clock_groups]

# Legalize the changed cells
detailed_placement
check_placement -verbose
global_connect

# Find the added, resized and moved instances
# A threshold swap changes no pin shape, since the kit's LVT and SLVT views
# of a cell differ only in the implant layer, so it needs no new guides.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    lappend changed $inst
  } elseif {$old_master ne $master} {
    if {[regsub {_(L|SL|R)$} $old_master ""] eq [regsub {_(L|SL|R)$} $master ""]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
puts "pst eco: $swapped threshold swaps, [llength $changed] instances added, resized or moved"

# Give the nets of the changed instances new guides
global_route -end_incremental -resistance_aware
set nets [dict create]
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Add every signal net left without wires
# The threshold swaps of a trial on run 22's route left their 32 nets
# without wires, so nets are also found by their wires.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}
puts "pst eco: [dict size $nets] nets to route again"

# Hand the repaired database to the ECO route
# Detailed routing runs in a process of its own, which holds no extraction
# and no timing. It keeps the wires left here and routes the nets without;
# with none to route it only writes the database.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
