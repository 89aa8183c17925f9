# Timing repair on global-route parasitics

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
pst_report_slack "before repair"

# Keep the routed state before repair
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb
global_route -start_incremental

# Repair slew and capacitance first
# The margins cover the longer routed wires, which put 56 pins over the
# slew limit at sign-off after a repair without them (run 19).
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup within a fixed effort
# The repair that the flow runs here stalled for 20 minutes at one path
# (run 09), so the iterations are bounded and the rest is left to the
# routed database.
repair_timing -setup -setup_margin 0 -repair_tns $::env(PST_ROUTE_REPAIR_TNS) \
  -max_iterations $::env(PST_ROUTE_REPAIR_ITERATIONS) -verbose

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize and route the changed nets
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
pst_report_slack "after repair"

# Write the guides again for the nets that repair changed
write_guides $::env(RESULTS_DIR)/route.guide
