# Timing closure on global-route parasitics
# Everything the routed database would otherwise need is repaired here, with
# margins for the difference between these parasitics and the routed
# extraction, so that detailed routing runs once.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

proc pst_report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "pst route: %-14s %-4s setup WNS %8.1f ps  TNS %11.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# Keep the routed state before repair
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
global_route -start_incremental

# Clock schedule and skew on these parasitics
# The SRAM clock pins and the early clock gates are balanced again here,
# because global-route wires move clock arrivals by tens of ps against
# placement; the late gates took their stronger cells in the tree hook.
set_case_analysis 0 [get_ports test_mode]
pst_clock_delay_early_srams {estimate_parasitics -global_routing}
pst_clock_balance_gates $::env(PST_ROUTE_SKEW_WINDOW) route {estimate_parasitics -global_routing} 0
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing

# Source the constraints again on the balanced tree
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off chooses on the routed layout; chosen before the balance, it
# would be one whose arrival the balance then moved. The SDC loaded here has
# no reference pins (flow/port_timing.tcl), so the ports are timed only from
# here on.
pst_source_constraints
pst_report_slack "after balance"

# Repair slew and capacitance first
# The margins cover the longer routed wires, which put 56 pins over the
# slew limit at sign-off after a repair without them (run 19).
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup with a margin
# Run 24's routed extraction read setup 21.7 ps below its global route, so
# repair aims above zero by PST_ROUTE_SETUP_MARGIN; the effort stays bounded,
# because the repair stalled for 20 minutes at one path on run 09. Scan flops
# may take a stronger scan flop of the same kind, which keeps the chains.
unset_dont_use [get_lib_cells */SDFH*]
repair_timing -setup -setup_margin $::env(PST_ROUTE_SETUP_MARGIN) -repair_tns $::env(PST_ROUTE_REPAIR_TNS) \
  -max_iterations $::env(PST_ROUTE_REPAIR_ITERATIONS) -verbose
set_dont_use [get_lib_cells */SDFH*]

# Repair hold at both corners with a margin, in rounds (flow/hold_repair.tcl)
pst_repair_hold $::env(PST_ROUTE_HOLD_MARGIN) route

# Legalize and route the changed nets
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
pst_report_slack "after repair"
pst_eco_offsets
lassign [pst_clock_gate_spread] - - latest earliest
puts [format "pst route: registers %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]

# Write the guides again for the nets that repair changed
write_guides $::env(RESULTS_DIR)/route.guide
