# After clock tree synthesis

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap the clock buffers, the clock gates and the clk_dsp mux to SLVT
# Every clock path runs through the mux and a gate or two. On a tree built on
# run 22's placement, the swap of the mux and the gates took 19.5 ps off the
# latest register before repair.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set tree_cell [expr {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]}]
  set buffer [expr {$tree_cell && [regexp {^(BUF|INV)\w+_ASAP7_75t_L$} $name]}]
  set gate [regexp {^ICG\w+_ASAP7_75t_L$} $name]
  set mux [expr {[$inst getName] eq "u_dsp_mux.u_mux"}]
  if {!$buffer && !$gate && !$mux} {
    continue
  }
  set slvt [$db findMaster [regsub {_L$} $name _SL]]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
    incr swapped
  }
}
puts "pst clock: $swapped clock buffers, gates and the clk_dsp mux swapped to SLVT"

# Time the built tree in functional mode
# The exceptions stay as loaded, and the SDC that this stage writes leaves out
# the reference pins of the port budgets (flow/port_timing.tcl).
source [file join [file dirname [info script]] port_timing.tcl]
set ::clock_tree_built 1
set ::pst_keep_exceptions 1
source $::env(PST_SDC_FILE)

# Drop the SRAM clock latency of the placement constraints
# The placed database carries the -80 ps that modelled the early SRAM
# clocks. Left in place it keeps the macro clock pins ideal after the
# tree, and repair then chases setup and hold misses that do not exist.
unset_clock_latency [get_pins *u_macro/clk]

# Drop the placement bound on rst_n
# Counted from the clk_scan reference register, the bound would take in the
# tree's latency after the tree and fail the test-mode reset bypass by about
# 170 ps. The SDC no longer sets it once the tree is built.
unset_path_exceptions -from [get_ports rst_n]
pst_check_port_timing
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

# Collect the upper nets of the root tree with their arrivals.
# The mux output and the leaf nets are left out: a gate copy on the mux
# output slows the weak mux and with it every register.
set feeds {}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9].*clk_dsp_root(_regs)?$} [$net getName]] || [string match *leaf* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend feeds [list $net $arrival {*}[$driver_inst getLocation]]
}
puts "pst clock: [llength $feeds] root tree nets to feed the SRAM gates"

# Pick the feed whose arrival, with the gate copy, the macro buffer and the
# wire, comes nearest the target, avoiding feeds more than 40 um away
proc pick_feed {feeds x y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best_error 1e9
  foreach feed $feeds {
    lassign $feed net arrival fx fy
    set distance [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 45.0 + 0.15 * $distance}]
    set error [expr {abs($estimate - $target) + ($distance > 40.0 ? 2.0 * ($distance - 40.0) : 0.0)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $estimate]
    }
  }
  return $best
}

# Clock each column of SRAMs from a copy of its unit's root gate.
# The copy shares the gate's enable and test enable, so the macros stop
# with their unit. It is fed from an upper net of the root tree, ahead of
# the gate's own subtree, at the scheduled offset before the mean register
# arrival. Early macro clocks give the read paths time and meet part of the
# macro input hold. One copy for all twelve cache macros was too slow to
# drive them (run 12).
set sram_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set groups {}
set columns [dict create]
foreach entry $::pst_sram_clock_pins {
  lassign $entry inst_name gate_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set x [expr {[lindex [$inst getLocation] 0] + [$pin_box xMin]}]
  set y [expr {[lindex [$inst getLocation] 1] + [$pin_box yMin]}]
  dict lappend columns [list $gate_net [expr {int(round($x / (10.0 * $dbu)))}]] [list $iterm $x $y]
}
set column_index 0
dict for {key pins} $columns {
  lassign $key gate_net
  set offset [expr {$gate_net eq "clk_tbuf" ? $::env(PST_TBUF_CLOCK_OFFSET) : $::env(PST_CACHE_CLOCK_OFFSET)}]
  set target [expr {$mean_arrival + $offset}]
  set gate [[[$block findNet $gate_net] getFirstOutput] getInst]

  # Find the centre of the column's clock pins
  set sx 0
  set sy 0
  foreach pin $pins {
    incr sx [lindex $pin 1]
    incr sy [lindex $pin 2]
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]

  # Place the gate copy and its macro buffers
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_sram_$column_index]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  lassign [pick_feed $feeds $cx $cy $target] feed estimate
  [$copy findITerm CLK] connect $feed
  set sram_net [odb::dbNet_create $block sram_clock_${gate_net}_$column_index]
  $sram_net setSigType CLOCK
  [$copy findITerm GCLK] connect $sram_net
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  set index 0
  foreach pin $pins {
    lassign $pin iterm x y
    set buffer [odb::dbInst_create $block $sram_buffer sram_buffer_${gate_net}_${column_index}_$index]
    set leaf [odb::dbNet_create $block sram_clock_${gate_net}_${column_index}_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $sram_net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation [expr {$x - [$sram_buffer getWidth] - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  lappend groups [list [$copy getName] $copy $cx $cy $target $estimate [lmap pin $pins {[[lindex $pin 0] getInst] getName}]]
  puts "pst clock: SRAMs of $gate_net on [$copy getName], fed from [$feed getName]"
  incr column_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Refeed a column whose mean arrival is late by more than 15 ps, taking the
# estimate's error there as its bias. A column that is early by more than
# 15 ps gets buffers in series in front of its gate copy.
set stage_master [$db findMaster BUFx4_ASAP7_75t_SL]
set stages 0
set estimates [dict create]
foreach group $groups {
  dict set estimates [lindex $group 0] [lindex $group 5]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach group $groups {
    lassign $group gate_net copy cx cy target estimate names
    set total 0.0
    foreach name $names {
      set total [expr {$total + [get_property [get_pins $name/clk] arrival_max_rise]}]
    }
    set arrival [expr {$total / [llength $names]}]
    puts [format "pst clock: round %d, SRAMs of %s at %.1f ps against %.1f" $round $gate_net $arrival $target]
    set clock_input [$copy findITerm CLK]
    if {abs($arrival - $target) <= 15.0 || $round == 3} {
      continue
    }
    if {$arrival > $target} {
      set estimate [dict get $estimates $gate_net]
      set bias [expr {$arrival - $estimate}]
      lassign [pick_feed $feeds $cx $cy [expr {$target - $bias}]] feed estimate
      if {$feed eq [$clock_input getNet]} {
        continue
      }
      dict set estimates $gate_net $estimate
      $clock_input disconnect
      $clock_input connect $feed
      incr changed
      continue
    }
    set count [expr {int(round(($target - $arrival) / 20.0))}]
    if {$count < 1} {
      continue
    }
    set feed [$clock_input getNet]
    $clock_input disconnect
    for {set i 0} {$i < $count} {incr i} {
      set stage [odb::dbInst_create $block $stage_master sram_delay_$stages]
      set net [odb::dbNet_create $block sram_delay_clock_$stages]
      $net setSigType CLOCK
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $net
      $stage setLocation $cx [expr {$cy + ($i + 1) * 270}]
      $stage setPlacementStatus PLACED
      set feed $net
      incr stages
    }
    $clock_input connect $feed
    incr changed
  }
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Remove delay buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sram_delay_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr stages -1
      set removed 1
    }
  }
}
estimate_parasitics -placement
puts "pst clock: $stages delay buffers in front of the SRAM gate copies"

# Downsize the delay buffers and balance the clock gates on the built tree,
# so that placement, routing and repair see the tree that is routed
source [file join [file dirname [info script]] clock_balance.tcl]
pst_clock_downsize_delay_buffers
pst_clock_balance_gates $::env(PST_CLOCK_SKEW_WINDOW) tree {estimate_parasitics -placement} 1
detailed_placement
estimate_parasitics -placement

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
