# Port timing once the constraints are sourced again (flow/port_timing.tcl)
#
# Reads the final database with the SDC named by STUDY_SDC, as a step of the
# flow loads a written SDC, then sources the project's constraints again the
# way the flow does. pst_check_port_timing must stop where the written SDC
# cut the clk_scan paths (run 31's, runs/reports/31-6_final.sdc) and pass on
# one written by the present flow; on a pass the port paths of each corner
# are reported.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow port_timing.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(STUDY_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
if {[catch {pst_source_constraints} message]} {
  puts "port check: $::env(STUDY_SDC): stopped: $message"
  exit 1
}
puts "port check: $::env(STUDY_SDC): ports timed"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -from [get_ports {scan_in* rst_n}] -group_path_count 3 -format end -digits 1
}
