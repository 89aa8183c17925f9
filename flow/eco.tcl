# Timing ECO on the routed database

source [file join [file dirname [info script]] eco_timing.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed parasitics
# The extraction is read back from SPEF for each corner. Timing read
# straight after extract_parasitics does not match the final report, and
# one read for both corners left fast-corner hold a few ps off sign-off.
define_process_corner -ext_model_index 0 X
pst_eco_extract $::env(RESULTS_DIR)/5_2_route_eco_before.spef
pst_eco_slack "routed"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

if {[pst_eco_violations] == 0} {
  puts "pst eco: no setup or hold violation, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  exit
}

# Note every instance before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Repair setup by sizing only
# Buffering, cloning and pin swaps would reroute whole nets; a size or
# threshold swap keeps the wires, and legalization moves few cells. Scan
# flops may take a stronger scan flop of the same kind, which keeps the
# chains that scan insertion stitched.
unset_dont_use [get_lib_cells */SDFH*]
repair_timing -setup -setup_margin $::env(PST_ECO_SETUP_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down \
  -max_iterations $::env(PST_ECO_ITERATIONS) -verbose
set_dont_use [get_lib_cells */SDFH*]

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(PST_ECO_HOLD_MARGIN) -verbose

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

# Route the nets of the changed instances again
global_route -end_incremental -resistance_aware
set nets [dict create]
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
# Detailed routing runs in a process of its own: in this one, with the
# extraction and both corners loaded, it grew past the machine's 47 GB.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
