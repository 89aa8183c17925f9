# pst flow constraints, functional and shift together

# Clocks
create_clock -name clk_dsp -period 888.889 [get_ports clk_dsp]
create_clock -name clk_slot -period 3200 [get_ports clk_slot]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 26.667 [get_clocks clk_dsp]
set_clock_uncertainty -setup 96 [get_clocks clk_slot]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock the SRAMs early until the tree is built
# The tree hangs the macro clock pins above the register leaves, as the
# clock schedule in the specification gives, so the read paths gain the
# offset. Before the tree each row's offset of the schedule table
# (PST_CLOCK_SCHEDULE, constraints/clock_schedule.csv) is set on its pins.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  if {[info exists ::env(PST_CLOCK_SCHEDULE)]} {
    set pst_schedule_file $::env(PST_CLOCK_SCHEDULE)
  } else {
    set pst_schedule_file [file join [file dirname [file normalize [info script]]] clock_schedule.csv]
  }
  set pst_schedule_channel [open $pst_schedule_file]
  set pst_schedule_header ""
  set pst_scheduled_count 0
  while {[gets $pst_schedule_channel pst_schedule_line] >= 0} {
    if {[string trim $pst_schedule_line] eq "" || [string match #* $pst_schedule_line]} {
      continue
    }
    set pst_schedule_fields [lmap field [split $pst_schedule_line ,] {string trim $field}]
    if {$pst_schedule_header eq ""} {
      set pst_schedule_header $pst_schedule_fields
      if {[lrange $pst_schedule_header 0 1] ne {pins offset_ps}} {
        error "pst_flow.sdc: $pst_schedule_file has the header '$pst_schedule_line'"
      }
      continue
    }
    lassign $pst_schedule_fields pst_schedule_pattern pst_schedule_offset
    set sram_clocks [get_pins -quiet $pst_schedule_pattern]
    if {![string is double -strict $pst_schedule_offset] || [llength $sram_clocks] == 0} {
      error "pst_flow.sdc: $pst_schedule_file row '$pst_schedule_line' has no offset or matches no pin"
    }
    set_clock_latency $pst_schedule_offset $sram_clocks
    incr pst_scheduled_count [llength $sram_clocks]
  }
  close $pst_schedule_channel
  if {$pst_scheduled_count != 16} {
    error "pst_flow.sdc: the schedule sets $pst_scheduled_count SRAM clock pins, not 16"
  }
}

# Exceptions once only
# A step that sources these constraints again over the SDC that it loaded
# (the tree, global route, the ECO and the final report, for port budgets on
# their own parasitics) sets ::pst_keep_exceptions, and the clock groups and
# exceptions loaded with that SDC stay, so that each is defined once; in
# run 31 each such step added another copy of the clock groups.
set pst_new_exceptions [expr {!([info exists ::pst_keep_exceptions] && $::pst_keep_exceptions)}]

# The clock muxes pass either clk_scan or a functional clock, so the two never meet on a register
if {$pst_new_exceptions} {
  set_clock_groups -physically_exclusive -group clk_scan -group {clk_dsp clk_slot}
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n test_mode scan_en scan_in* tap_* slot_*}]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# West tap
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 355 [get_ports tap_*]
set_input_delay {*}$outside -min 0 [get_ports tap_*]

# East coefficients
set_output_delay {*}$outside -max 445 [get_ports coef_*]
set_output_delay {*}$outside -min 0 [get_ports coef_*]

# North slot grant
set outside [at_mean_arrival clk_slot]
set_input_delay {*}$outside -max 1300 [get_ports slot_*]
set_input_delay {*}$outside -min 0 [get_ports slot_*]

# South scan
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in*}]
# The tester inputs' hold is repaired 20 ps beyond the shift constraints:
# release run 33's detailed route took up to 15 ps of hold from these paths
# against global route, more than the hold repair's margin left them.
set pst_tester_hold_allowance 20
set_input_delay {*}$outside -min -$pst_tester_hold_allowance [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# Cut scan_en to scan_out, because scan_en only holds scan_out at 0 in functional mode and stays at 1 through a shift
if {$pst_new_exceptions} {
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

# Grant FIFO crossing
if {$pst_new_exceptions} {
  # Bound the Gray pointers and FIFO words to one clk_dsp period each way, because the two clocks are asynchronous
  set_max_delay -ignore_clock_latency 888.89 -from [get_clocks clk_slot] -to [get_clocks clk_dsp]
  set_max_delay -ignore_clock_latency 888.89 -from [get_clocks clk_dsp] -to [get_clocks clk_slot]
  # Cut hold between the asynchronous clocks, since the synchronisers take any arrival
  set_false_path -hold -from [get_clocks clk_slot] -to [get_clocks clk_dsp]
  set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_slot]
}
# Cut the crossing's functional D paths under clk_scan, because they serve no
# mode: in test mode both clock muxes pass clk_scan, so the write pointer and
# the FIFO words into clk_dsp and the read pointer into clk_slot are launched
# and captured by clk_scan through trees of different depth, and hold repair
# strung up to 15 buffers on them; yet shift holds scan_en at 1, so every
# capture register takes SI, and func holds test_mode at 0, so clk_scan never
# reaches them. The shift constraints cut the same paths, and
# scripts/check_scan_crossing.tcl proves that every end of them is a scan
# flop with SE at 1 in shift.
if {$pst_new_exceptions} {
  set slot_side [get_pins -of_objects [get_cells {u_grant.storage* u_grant.write_gray* u_grant.write_binary*}] -filter "direction == output"]
  set dsp_side [get_pins -of_objects [get_cells {u_grant.read_gray* u_grant.read_binary*}] -filter "direction == output"]
  set_false_path -from [get_clocks clk_scan] -through $slot_side -to [get_pins {u_grant.event_*/D u_grant.u_write_sync.stage1*/D}]
  set_false_path -from [get_clocks clk_scan] -through $dsp_side -to [get_pins u_grant.u_read_sync.stage1*/D]
}

# Reset
# Time rst_n from the mean clk_scan arrival, as the shift constraints do, so
# that repair meets its removal check at the reset synchronisers.
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside 0 [get_ports rst_n]
# Removal at the reset synchronisers is repaired with the tester inputs' allowance
set_input_delay {*}$outside -min -$pst_tester_hold_allowance [get_ports rst_n]
# Bound rst_n like a crossing until the tree is built, because it is
# asynchronous and is released through a synchroniser in each domain. After
# the tree the reference register's latency would count into the bound and
# fail the test-mode reset bypass by about 170 ps, so the flow then times
# rst_n on clk_scan alone, and func mode checks the bound.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_max_delay -ignore_clock_latency 888.89 -from [get_ports rst_n]
}
