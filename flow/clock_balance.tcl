# Clock tree balancing after the tree builder, for the tree and global-route hooks
# The procedures time the tree on whatever parasitics the caller estimated
# (placement in the tree hook, global route in the route hook), so the later
# stages see the change and repair around it.

source [file join [file dirname [info script]] eco_timing.tcl]

# Estimate the parasitics of the nets on one instance again
# A cell swap leaves the nets on the instance without parasitics; a full
# estimate takes about 27 s on this design, one net a few ms.
proc pst_clock_estimate_cell {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      est::estimate_parasitic_net $net
    }
  }
}

# Latest clock arrival at the outputs of a buffer's loads (ps)
proc pst_clock_load_arrival {inst} {
  set latest 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    foreach out [$load getITerms] {
      if {[$out isOutputSignal] && [[$out getNet] getSigType] eq "CLOCK"} {
        set pin "[$load getName]/[[$out getMTerm] getName]"
      }
    }
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

# Largest slew at the inputs of a buffer's loads (ps), the slowest corner's
proc pst_clock_load_slew {inst} {
  set largest 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set largest [expr {max($largest, [get_property [get_pins $pin] slew_max])}]
  }
  return $largest
}

# Downsize the tree builder's delay buffers
# The builder balances the ungated registers against the gated branches with
# chains of BUFx24 cells. On run 24 its 40 delay buffers drew 0.87 mW of the
# 3.63 mW idle power, since they toggle every cycle. Each takes, in chain
# order, the smallest cell that keeps the clock arrival at the outputs of its
# loads within PST_CLOCK_DELAY_TOLERANCE, so the tree keeps its timing, and
# the slew at its loads within PST_CLOCK_DELAY_SLEW: in release run 33 a
# register behind the chain read 60.75 ps of clock slew at sign-off.
proc pst_clock_downsize_delay_buffers {} {
  set block [ord::get_db_block]
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend delay_buffers [list $inst [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
    }
  }
  set downsized 0
  foreach entry [lsort -real -index 1 $delay_buffers] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set target [pst_clock_load_arrival $inst]
    set best $original
    set best_error 1e9
    foreach cell [concat $::env(PST_CLOCK_DELAY_CELLS) $original] {
      replace_cell $name $cell
      pst_clock_estimate_cell $name
      if {$cell ne $original && [pst_clock_load_slew $inst] > $::env(PST_CLOCK_DELAY_SLEW)} {
        continue
      }
      set error [expr {abs([pst_clock_load_arrival $inst] - $target)}]
      if {$error <= $::env(PST_CLOCK_DELAY_TOLERANCE)} {
        set best $cell
        set best_error $error
        break
      }
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell $name $best
    pst_clock_estimate_cell $name
    if {$best ne $original} {
      incr downsized
    }
    puts [format "pst clock: %s %s to %s, load arrival off by %.1f ps" $name $original $best $best_error]
  }
  puts "pst clock: $downsized of [llength $delay_buffers] delay buffers downsized"
}

# Earliest and latest register arrival under each clock gate, and the latest of all
proc pst_clock_gate_spread {} {
  sta::find_timing
  set earliest [dict create]
  set latest_of [dict create]
  set latest 0.0
  set earliest_all 1e9
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk_dsp] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pst_eco_clock_arrival $pin]
    set latest [expr {max($latest, $arrival)}]
    set earliest_all [expr {min($earliest_all, $arrival)}]
    set gate [pst_eco_gate_of [$inst findITerm CLK]]
    if {$gate eq ""} {
      continue
    }
    if {![dict exists $earliest $gate] || $arrival < [dict get $earliest $gate]} {
      dict set earliest $gate $arrival
    }
    if {![dict exists $latest_of $gate] || $arrival > [dict get $latest_of $gate]} {
      dict set latest_of $gate $arrival
    }
  }
  return [list $earliest $latest_of $latest $earliest_all]
}

# Pull the late gates in, then delay the early ones
# The skew is set by a few gate groups at each end of the spread (run 27).
# First each gate whose latest register lies within PST_CLOCK_PULL ps of the
# latest of all takes the strongest clock gate of the same kind that brings
# its registers earlier, which lowers the latest register itself. Then each
# gate whose earliest register lies more than the window before the latest
# gets a buffer ahead of its clock pin, in rounds until none is left; that
# leaves the latest register where it is. An empty window skips both.
# estimate is the caller's parasitics command, run again after each round
# so that the new buffers' nets are timed with wires. pull = 0 skips the
# stronger gates: on global-route parasitics a swap cannot be estimated net
# by net (EST-0104, run 30), and a full estimate takes 32 s a trial.
proc pst_clock_balance_gates {window label estimate pull} {
  if {$window eq ""} {
    puts "pst clock: $label balance skipped (no window)"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pst_clock_gate_spread] earliest latest_of latest earliest_all
  puts [format "pst clock: %s before balance, registers %.1f to %.1f ps, skew %.1f ps" \
    $label $earliest_all $latest [expr {$latest - $earliest_all}]]

  # Stronger gates for the late groups
  set upsized 0
  dict for {gate arrival} $latest_of {
    if {!$pull || $arrival < $latest - $::env(PST_CLOCK_PULL)} {
      continue
    }
    set inst [$block findInst $gate]
    set original [[$inst getMaster] getName]
    set vt [regsub {^.*_ASAP7_75t_} $original ""]
    set best $original
    set best_arrival $arrival
    foreach size $::env(PST_CLOCK_GATE_SIZES) {
      set cell ICG${size}_ASAP7_75t_$vt
      if {$cell eq $original} {
        continue
      }
      replace_cell $gate $cell
      pst_clock_estimate_cell $gate
      lassign [pst_clock_gate_spread] - trial_latest
      set trial [dict get $trial_latest $gate]
      if {$trial < $best_arrival - 1.0} {
        set best $cell
        set best_arrival $trial
      }
    }
    replace_cell $gate $best
    pst_clock_estimate_cell $gate
    if {$best ne $original} {
      incr upsized
      puts [format "pst clock: %s %s to %s, latest register %.1f to %.1f ps" $gate $original $best $arrival $best_arrival]
    }
  }
  puts "pst clock: $label $upsized late gates upsized"
  {*}$estimate

  # Buffers ahead of the early gates
  set master [lindex [get_lib_cells */$::env(PST_CLOCK_SKEW_BUFFER)] 0]
  set buffers 0
  for {set round 0} {$round < 6} {incr round} {
    lassign [pst_clock_gate_spread] earliest - latest
    set padded 0
    dict for {gate arrival} $earliest {
      if {$arrival >= $latest - $window} {
        continue
      }
      set inst [$block findInst $gate]
      lassign [$inst getLocation] x y
      set name clock_skew_${label}_[regsub -all {\W+} $gate _]_$round
      insert_buffer -buffer_cell $master -load_pins [get_pins $gate/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
      incr padded
    }
    puts [format "pst clock: %s skew round %d, latest %.1f ps, %d gates delayed" $label $round $latest $padded]
    incr buffers $padded
    if {$padded == 0} {
      break
    }
    {*}$estimate
  }
  lassign [pst_clock_gate_spread] - - latest earliest_all
  puts [format "pst clock: %s after balance, %d buffers, registers %.1f to %.1f ps, skew %.1f ps" \
    $label $buffers $earliest_all $latest [expr {$latest - $earliest_all}]]
}

# Delay the SRAM clocks that come out too early
# The feed of each SRAM column is chosen on placement parasitics, and two
# buffer SRAMs came out 5 ps beyond the 150 ps limit on run 26's route.
# Buffers ahead of such a clock pin bring it back, and hold repair takes the
# hold that the later clock costs at the macro inputs.
proc pst_clock_delay_early_srams {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */$::env(PST_CLOCK_OFFSET_BUFFER)] 0]
  set added 0
  foreach entry [pst_eco_offsets] {
    lassign $entry pin offset
    if {$offset >= -$::env(PST_CLOCK_OFFSET_LIMIT)} {
      continue
    }
    set count [expr {int(ceil((-$::env(PST_CLOCK_OFFSET_FLOOR) - $offset) / $::env(PST_CLOCK_OFFSET_STEP)))}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set suffix [regsub -all {\W+} [$inst getName] _]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_${suffix}_$k -net_name clock_delay_${suffix}_$k
    }
    incr added $count
    puts [format "pst clock: %d delay buffers ahead of %s at %.1f ps" $count [get_full_name $pin] $offset]
  }
  if {$added > 0} {
    {*}$estimate
    pst_eco_offsets
  }
  puts "pst clock: $added SRAM clock delay buffers"
}
