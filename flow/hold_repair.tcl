# Hold repair in rounds that end when a round gains nothing
# repair_timing -hold stops only after a pass that inserts no buffer, and
# one pass works through every endpoint under the margin, one endpoint an
# iteration of its progress table. The rounds bound it: PST_HOLD_ROUND_PASSES
# passes at a time, and a stop after a round in which neither the worst hold
# slack, the hold TNS nor the number of endpoints under the margin improved,
# or after PST_HOLD_MAX_ROUNDS rounds. The table's worst slack and TNS count
# only slack below zero, so they stay flat through most of a pass when one
# endpoint cannot be repaired (run 30: -1.8 ps for 1,800 of 2,060
# iterations; the release run's global route: -4.6 ps), while the endpoints
# between zero and the margin are repaired one by one. A second call takes
# up what the first left: on the release run's global route the first left
# 66 endpoints under 15 ps, the worst at -4.61 ps, and the second left one,
# at +14.77 ps.

proc pst_hold_state {margin} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set under [llength [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1]]
  return [list $worst $tns $under]
}

proc pst_repair_hold {margin label} {
  set passes $::env(PST_HOLD_ROUND_PASSES)
  set rounds $::env(PST_HOLD_MAX_ROUNDS)
  lassign [pst_hold_state $margin] worst tns under
  puts [format "pst hold: %s before, worst %.2f ps, TNS %.2f ps, %d endpoints under %s ps" \
    $label $worst $tns $under $margin]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$under == 0} {
      break
    }
    repair_timing -hold -hold_margin $margin -max_passes $passes -verbose
    lassign [pst_hold_state $margin] worst2 tns2 under2
    puts [format "pst hold: %s round %d, worst %.2f ps, TNS %.2f ps, %d endpoints under %s ps" \
      $label $round $worst2 $tns2 $under2 $margin]
    set gained [expr {$worst2 > $worst + 0.01 || $tns2 > $tns + 0.01 || $under2 < $under}]
    lassign [list $worst2 $tns2 $under2] worst tns under
    if {!$gained} {
      puts "pst hold: $label stops, round $round gained nothing"
      break
    }
  }
}

# Hold by slower thresholds, keeping every wire
# A cell moved to a slower threshold keeps its pins, since the kit's views of
# a cell differ only in the implant layer, so a routed database keeps its
# wires. On each path that misses target (ps), the first buffer, inverter or
# logic cell off the clock tree whose output keeps at least setup_floor ps
# of setup slack moves one threshold slower (SL to L, L to R); a swap that
# leaves its output under the ECO's setup margin is taken back. Rounds go on
# while a round swaps something, at most max_rounds. Release run 33's
# routed extraction missed hold by 7.8 ps at the slow corner on the reset
# synchroniser and one scan input, after global route had met it, and the
# ECO's buffering path could not run on the routed database (RSZ-0074).
proc pst_hold_slower_swaps {target setup_floor max_rounds} {
  set db [ord::get_db]
  set setup_margin $::env(PST_ECO_SETUP_MARGIN)
  set total 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    puts "pst hold: slower round $round, [llength $ends] endpoints under $target ps"
    if {[llength $ends] == 0} {
      break
    }
    set swapped 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $tried $name] || [regexp {^(clk|delaybuf)} $name]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] || ![regexp {_(SL|L)$} $master]} {
          continue
        }
        dict set tried $name 1
        set slower [$db findMaster [regsub {_(SL|L)$} $master [expr {[string match *_SL $master] ? "_L" : "_R"}]]]
        if {$slower eq "NULL" || [get_property $pin slack_max] < $setup_floor} {
          continue
        }
        set before [$inst getMaster]
        $inst swapMaster $slower
        if {[get_property $pin slack_max] < $setup_margin} {
          $inst swapMaster $before
          continue
        }
        puts "pst hold: $name $master to [$slower getName]"
        incr swapped
        break
      }
    }
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "pst hold: $total cells moved to a slower threshold"
}
