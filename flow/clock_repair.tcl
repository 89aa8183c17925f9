# After clock tree synthesis

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap the clock buffers to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match clk* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
    continue
  }
  if {![regexp {^(BUF|INV)\w+_ASAP7_75t_L$} $name]} {
    continue
  }
  set slvt [$db findMaster [regsub {_L$} $name _SL]]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "pst clock: $swapped clock buffers swapped to SLVT"

# Time the built tree in functional mode
set ::clock_tree_built 1
source $::env(PST_SDC_FILE)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Find the mean register clock arrival
set total 0.0
set count 0
foreach pin [all_registers -clock clk_dsp -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]
puts [format "pst clock: mean register clock arrival %.1f ps over %d registers" $mean_arrival $count]

# Collect the nets of each gated tree with their arrivals
set candidates [dict create]
foreach entry $::pst_sram_clock_pins {
  set gate_net [lindex $entry 1]
  if {[dict exists $candidates $gate_net]} {
    continue
  }
  set nets {}
  foreach net [$block getNets] {
    if {![regexp "^(.*_)?${gate_net}(_regs)?\$" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend nets [list $net $arrival {*}[$driver_inst getLocation]]
  }
  dict set candidates $gate_net $nets
}

# Pick the net whose arrival, with the buffer and its wire, comes nearest the target
proc pick_sram_net {nets pin_x pin_y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best_error 1e9
  foreach candidate $nets {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set estimate [expr {$arrival + 22.0 + 0.15 * $distance}]
    if {abs($estimate - $target) < $best_error} {
      set best_error [expr {abs($estimate - $target)}]
      set best [list $net $estimate]
    }
  }
  return $best
}

# Hang each SRAM on its own gated tree through a buffer at its clock pin.
# The buffer is fed from the tree net that comes nearest the scheduled
# offset before the mean arrival. Early macro clocks give the read paths
# time and meet part of the macro input hold.
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set index 0
set placed {}
foreach entry $::pst_sram_clock_pins {
  lassign $entry inst_name gate_net
  set offset [expr {[string match *u_tbuf* $inst_name] ? $::env(PST_TBUF_CLOCK_OFFSET) : $::env(PST_CACHE_CLOCK_OFFSET)}]
  set target [expr {$mean_arrival + $offset}]
  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set origin [[$block findInst $inst_name] getLocation]
  set pin_x [expr {[lindex $origin 0] + [$pin_box xMin]}]
  set pin_y [expr {[lindex $origin 1] + [$pin_box yMin]}]
  lassign [pick_sram_net [dict get $candidates $gate_net] $pin_x $pin_y $target] net estimate

  set buffer [odb::dbInst_create $block $sram_buffer clk_sram_$index]
  set leaf [odb::dbNet_create $block clk_sram_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend placed [list $inst_name $gate_net $buffer $pin_x $pin_y $target $estimate]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move a macro that is late by more than 15 ps to an earlier net, taking
# the estimate's error at that macro as its bias. Delay one that is early
# by more than 15 ps: a gated tree with few registers has no net late
# enough, so buffers are added in series in front of the macro's buffer.
set stage_master [$db findMaster BUFx2_ASAP7_75t_SL]
set stages 0
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach entry $placed {
    lassign $entry inst_name gate_net buffer pin_x pin_y target estimate
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    if {$round == 0 && $arrival - $target > 15.0} {
      set bias [expr {$arrival - $estimate}]
      set net [lindex [pick_sram_net [dict get $candidates $gate_net] $pin_x $pin_y [expr {$target - $bias}]] 0]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      incr moved
      incr added
      continue
    }
    set count [expr {int(round(($target - $arrival) / 18.0))}]
    if {$round == 0 || $target - $arrival <= 15.0 || $count < 1} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
      set stage [odb::dbInst_create $block $stage_master clk_sram_delay_$stages]
      set net [odb::dbNet_create $block clk_sram_delay_$stages]
      $net setSigType CLOCK
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $net
      $stage setLocation [lindex [$buffer getLocation] 0] [expr {[lindex [$buffer getLocation] 1] + ($i + 1) * 270}]
      $stage setPlacementStatus PLACED
      set feed $net
      incr stages
    }
    $input connect $feed
    incr added
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "pst clock: $moved SRAM clock buffers moved, $stages delay buffers added in front of them"

# Report the tree before repair
report_clock_latency -clock clk_dsp
foreach entry $::pst_sram_clock_pins {
  set pin [get_pins [lindex $entry 0]/clk]
  puts [format "pst clock: %s arrival %.1f ps, offset %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean_arrival}]]
}
unset_case_analysis [get_ports test_mode]
report_tns
report_wns
report_worst_slack -min

# Repair setup and hold on the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
