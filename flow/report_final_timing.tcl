# Routed timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
# Read the extraction for each corner, which fast-corner hold needs
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# Source the constraints on the final parasitics, since the written SDC
# counts the ports from the clock edge (flow/port_timing.tcl)
source [file join [file dirname [info script]] port_timing.tcl]
pst_source_constraints

# Report slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "pst final: %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# List the worst endpoints and show the worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout slew cap} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout slew cap} -digits 1
report_design_area
