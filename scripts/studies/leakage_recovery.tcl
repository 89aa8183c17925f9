# Leakage recovery by threshold swaps: a study on a final database
#
# Reads the final database with its SPEF at SS (func constraints), and
# swaps data cells one threshold up (SLVT to LVT, LVT to RVT) where the
# cell's worst setup slack is at least T, for T from 200 ps down to 25 ps.
# After each round, every swapped cell whose worst slack fell under
# STUDY_MARGIN ps is swapped back, until none is. Cells that drive a clock
# net are left alone. Leakage is summed with the Liberty's default state
# probabilities, by kind of cell and threshold, before and after. The swaps
# go to STUDY_SWAPS, for scripts/studies/swap_timing.tcl.
#
# Environment: STUDY_ODB, STUDY_SPEF, STUDY_MARGIN, STUDY_SWAPS, PST_ROOT,
# PLATFORM_DIR. The database does not change.

set platform $::env(PLATFORM_DIR)
set margin $::env(STUDY_MARGIN)
read_db $::env(STUDY_ODB)
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach vt {LVT SLVT RVT} {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
      OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PST_ROOT)/constraints/pst_func.sdc
read_spef $::env(STUDY_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Leakage in mW by kind (clock, flop, logic) and threshold
proc leakage {label} {
  set sums [dict create]
  set total 0.0
  foreach sta_inst [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller]} {
      continue
    }
    set name [$master getName]
    if {![regexp {_(SL|L|R)$} $name -> vt]} {
      error "leakage recovery: no threshold in $name"
    }
    if {[drives_clock $inst]} {
      set kind clock
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
      set kind flop
    } else {
      set kind logic
    }
    set leak [lindex [sta::instance_power $sta_inst $::scene] 2]
    if {![dict exists $sums "$kind $vt"]} {
      dict set sums "$kind $vt" 0.0
    }
    dict set sums "$kind $vt" [expr {[dict get $sums "$kind $vt"] + $leak * 1e3}]
    set total [expr {$total + $leak * 1e3}]
  }
  foreach key [lsort [dict keys $sums]] {
    puts [format "leakage recovery: %s %-10s %.4f mW" $label $key [dict get $sums $key]]
  }
  puts [format "leakage recovery: %s total      %.4f mW" $label $total]
}

proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isClocked] || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slower {master} {
  set name [$master getName]
  if {[regsub {_SL$} $name {_L} next] || [regsub {_L$} $name {_R} next]} {
    return [$::db findMaster $next]
  }
  return NULL
}

leakage before
puts "leakage recovery: worst setup slack before"
report_worst_slack -max
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller] || [drives_clock $inst]} {
    continue
  }
  lappend candidates $inst
}
set total 0
foreach threshold {200 150 110 80 60 45 35 25} {
  set picks {}
  foreach inst $candidates {
    set next [slower [$inst getMaster]]
    if {$next ne "NULL" && [cell_slack $inst] >= $threshold} {
      lappend picks [list $inst [$inst getMaster] $next]
    }
  }
  set round {}
  foreach pick $picks {
    lassign $pick inst old next
    $inst swapMaster $next
    lappend round [list $inst $old]
  }
  while 1 {
    set slacks [lmap pair $round {cell_slack [lindex $pair 0]}]
    set back 0
    set kept {}
    foreach pair $round slack $slacks {
      if {$slack < $margin} {
        [lindex $pair 0] swapMaster [lindex $pair 1]
        incr back
      } else {
        lappend kept $pair
      }
    }
    set round $kept
    if {$back == 0} {
      break
    }
  }
  incr total [llength $round]
  puts [format "leakage recovery: T %3d ps, %d swapped, %d kept" $threshold [llength $picks] [llength $round]]
}
puts "leakage recovery: worst setup slack after"
report_worst_slack -max
leakage after

set stream [open $::env(STUDY_SWAPS) w]
foreach inst [$block getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "leakage recovery: masters of every instance in $::env(STUDY_SWAPS)"
