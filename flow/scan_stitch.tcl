# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]

# Functional clock ports behind a clock net, through gates, buffers and the clock muxes
array unset ::scan_clock_memo
proc ::scan_clock_ports {net} {
  global scan_clock_memo
  if {[info exists scan_clock_memo($net)]} {
    return $scan_clock_memo($net)
  }
  set scan_clock_memo($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_dsp clk_slot}} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend found {*}[::scan_clock_ports [$input getNet]]
    }
  }
  set scan_clock_memo($net) [lsort -unique $found]
  return $scan_clock_memo($net)
}

# Flop behind a net, through buffers and inverters
proc ::scan_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set net [[lindex [lmap input [$inst getITerms] {if {[$input isInputSignal]} {set input} else continue}] 0] getNet]
  }
  return ""
}

# Sort flops into clock domains
set domains [dict create clk_dsp {} clk_slot {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [::scan_clock_ports [[$inst findITerm CLK] getNet]]
  if {[llength $ports] != 1} {
    error "scan_stitch: [$inst getName] is clocked from '$ports', not from one functional clock"
  }
  dict lappend domains $ports $inst
  dict set domain_of $inst $ports
}

# Find synchroniser first stages: flops fed by a flop of the other domain
set first_stages [dict create]
dict for {inst domain} $domain_of {
  set source [::scan_source_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    continue
  }
  set other [expr {[dict exists $domain_of $source] ? [dict get $domain_of $source] : ""}]
  if {$other ne "" && $other ne $domain} {
    dict set first_stages $inst 1
  }
}
puts "scan_stitch: [dict size $first_stages] synchroniser first stages kept off the chain ends"
foreach inst [lsort [lmap inst [dict keys $first_stages] {$inst getName}]] {
  puts "scan_stitch:   $inst"
}

# Order flops along horizontal bands, alternating direction
# The band height follows from the flop count, so that a link costs about as
# much across a band as along it.
proc ::scan_band_order {flops} {
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {double([$core dx])}]
  set height [expr {double([$core dy])}]
  set bands [expr {max(1, int(round(sqrt([llength $flops] * $height / (3.0 * $width)))))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) * $bands / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Move synchroniser first stages away from both chain ends
proc ::scan_clear_ends {chain first_stages} {
  set length [llength $chain]
  foreach {end step} [list 0 1 [expr {$length - 1}] -1] {
    set at $end
    while {[dict exists $first_stages [lindex $chain $at]]} {
      incr at $step
      if {$at < 0 || $at >= $length} {
        error "scan_stitch: a chain holds only synchroniser first stages"
      }
    }
    if {$at != $end} {
      set swap [lindex $chain $at]
      lset chain $at [lindex $chain $end]
      lset chain $end $swap
    }
  }
  return $chain
}

# Cut clk_dsp into equal chains, and clk_slot into one
set dsp_chains 15
set chains {}
set ordered [::scan_band_order [dict get $domains clk_dsp]]
set total [llength $ordered]
for {set i 0} {$i < $dsp_chains} {incr i} {
  set start [expr {$i * $total / $dsp_chains}]
  set end [expr {($i + 1) * $total / $dsp_chains - 1}]
  lappend chains [list clk_dsp [lrange $ordered $start $end]]
}
lappend chains [list clk_slot [::scan_band_order [dict get $domains clk_slot]]]

# Port bit, by either spelling of a bus bit in the database
proc ::scan_port {name index} {
  foreach spelling [list "$name\\\[$index\\\]" "$name\[$index\]"] {
    set bterm [[ord::get_db_block] findBTerm $spelling]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan_stitch: no port $name\[$index\]"
}

# Net behind an input port, past its port buffer
proc ::scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  if {$buffer ne "" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Output net of a flop, made if the flop has none
proc ::scan_output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# Free a scan output port from its old driver, and remove what then drives nothing
proc ::scan_free_output {net} {
  set block [ord::get_db_block]
  set waiting {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend waiting [$iterm getInst]
    }
  }
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set sink [$iterm getNet]
        if {[llength [$sink getBTerms]] || [llength [$sink getITerms]] > 1} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
        continue
      }
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend waiting [$iterm getInst]
        }
      }
    }
  }
}

# Stitch each chain: scan_in to the first SI, QN to the next SI, the last QN
# through an AND with scan_en to scan_out
set scan_enable [::scan_input_net [$block findBTerm scan_en]]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lengths {}
set index 0
foreach entry $chains {
  lassign $entry domain chain
  if {[llength $chain] == 0} {
    error "scan_stitch: chain $index in $domain has no flops"
  }
  set chain [::scan_clear_ends $chain $first_stages]
  set in_port [::scan_port scan_in $index]
  set previous [::scan_input_net $in_port]

  # Take the port through a buffer beside its pin
  # The scan inputs reach no cell before stitching, so the placer's port
  # buffering passes them by, and without this buffer a port drove its first
  # SI straight (run 31: scan_in 0, 3 and 5 failed sign-off's port-buffer
  # rule wherever hold repair had added none).
  if {$previous eq [$in_port getNet]} {
    set port_buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$index]
    set buffered_net [odb::dbNet_create $block scan_in_buffered_$index]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $buffered_net
    set pin_box [$in_port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    set previous $buffered_net
  }
  foreach inst $chain {
    set shift [$inst findITerm SI]
    if {[$shift getNet] ne "NULL"} {
      $shift disconnect
    }
    $shift connect $previous
    set previous [::scan_output_net $inst]
  }
  set out_port [::scan_port scan_out $index]
  set out_net [$out_port getNet]
  ::scan_free_output $out_net
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Drive the port from a buffer beside its pin
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  set pin_box [$out_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  puts [format "scan_stitch: chain %2d %-8s %5d flops  %s to %s" $index $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  if {$domain eq "clk_dsp"} {
    lappend lengths [llength $chain]
  }
  incr index
}

# Check the clk_dsp balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: clk_dsp chains $shortest to $longest flops"
if {$longest > 1.05 * $shortest} {
  error "scan_stitch: clk_dsp chains differ by more than 5%"
}
