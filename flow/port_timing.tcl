# Port budgets from stage to stage
#
# The project's constraints time each port from the register nearest the mean
# clock arrival (at_mean_arrival gives set_input_delay and set_output_delay a
# -reference_pin), so each step that has new parasitics sources them again:
# the tree, global route, the ECO and the final report. Each does so over the
# SDC that it loaded:
# - it sets ::pst_keep_exceptions, so that the clock groups and exceptions
#   loaded with that SDC stay and are not defined a second time;
# - a port delay with a reference pin can't be replaced safely (the signoff
#   command's SDC helper refuses it, since OpenSTA crashes later), so the SDC
#   that a stage writes leaves the reference pins out, and its port delays
#   count from the clock edge until the constraints are sourced again;
# - pst_check_port_timing stops the step unless a path is timed at one port
#   of each group. Run 31's flow timed none from clk_scan after the floorplan
#   (flow/scan_swap.tcl says why), and sign-off then found the shift-mode hold
#   miss at the scan inputs and the removal miss at the reset synchroniser.

# Write the SDC with the reference pins taken out
proc pst_write_sdc {file} {
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text "" text]
  set stream [open $file w]
  puts $stream "# Written by flow/port_timing.tcl: write_sdc with $count reference pins taken out, so that"
  puts $stream "# the port delays count from the clock edge until the project's constraints are sourced again."
  puts -nonewline $stream $text
  close $stream
  puts "pst sdc: $file written, $count reference pins taken out"
}

# The stage scripts write their SDC through orfs_write_sdc after the hooks
proc ::orfs_write_sdc {output_file} {
  if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
    return
  }
  pst_write_sdc $output_file
}

# Source the project's constraints for the built tree
proc pst_source_constraints {} {
  set ::clock_tree_built 1
  set ::pst_keep_exceptions 1
  source $::env(PST_SDC_FILE)
  set_propagated_clock [all_clocks]
  pst_check_port_timing
}

# Stop unless a path is timed from or to one port of each group
proc pst_check_port_timing {} {
  set untimed {}
  foreach pattern {rst_n scan_en scan_in* tap_* slot_*} {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "pst sdc: no port matches $pattern"
    }
    set port [lindex $ports 0]
    if {[llength [find_timing_paths -from $port -path_delay min]] == 0} {
      lappend untimed [get_full_name $port]
    }
  }
  foreach pattern {coef_* scan_out*} {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "pst sdc: no port matches $pattern"
    }
    set port [lindex $ports 0]
    if {[llength [find_timing_paths -to $port -path_delay min]] == 0} {
      lappend untimed [get_full_name $port]
    }
  }
  if {[llength $untimed]} {
    error "pst sdc: no timed path at the ports $untimed"
  }
  puts "pst sdc: ports timed"
}
