# Hold trim of the clock slew repair's buffers on the routed database
#
# The clock slew repair (flow/eco_clock.tcl) moves its registers' clock by
# the difference between their old leaf wire's delay and the new buffer's,
# and the hold slacks of the paths to and from them move with it. In run 36,
# where the new buffer was driven from the net above the leaf buffer, the
# registers' clock came about 29 ps earlier at the fast corner, and the two
# scan paths from u_ctrl.writeback_pending and u_coef.coarse_pending read
# -5.0 and -0.5 ps of hold on the ECO route's extraction, against +24.5 and
# +28.8 ps before the repair; this trim raised the worst to -0.4 ps.
#
# While the worst hold slack at either corner lies under
# PST_ECO_HOLD_SWAP_TARGET ps, each new buffer and then the tree buffer
# that drives it move one threshold slower at a time (SLVT to LVT; the
# database holds no RVT cells), which keeps footprints, pins and wires. A
# step is kept only if it raises the worst hold slack, keeps every register
# clock slew within PST_ECO_CLOCK_SLEW ps and setup at the slow corner at
# PST_ECO_SETUP_MARGIN ps or more; otherwise the cell is taken back and the
# next one tried. Slowing the driving buffer delays its other sinks
# too, which the design-wide slacks take in. The
# database is read without extraction (flow/eco_route.tcl wrote it ahead of
# its own), so writing it back keeps the router's patches.

source [file join [file dirname [info script]] eco_timing.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_slew_* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {$buffers eq {}} {
  puts "pst eco trim: no buffer of the clock slew repair, database left as it is"
  exit
}
set spef $::env(RESULTS_DIR)/5_2_route_eco_after.spef
if {![file exists $spef]} {
  error "pst eco trim: no extraction $spef of the ECO route"
}
pst_eco_read_spef $spef
pst_eco_slack "routed"

set target $::env(PST_ECO_HOLD_SWAP_TARGET)
set slew_bound $::env(PST_ECO_CLOCK_SLEW)
set setup_margin $::env(PST_ECO_SETUP_MARGIN)

# Worst hold slack over both corners, in ps
proc pst_trim_hold {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Largest slew at a register clock pin, in ps; SRAM clock pins are left out,
# as in flow/eco_clock.tcl
proc pst_trim_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# One threshold slower, or "" for none in the database
proc pst_trim_slower {name} {
  if {[string match *_SL $name]} {
    set slower [regsub {_SL$} $name _L]
  } elseif {[string match *_L $name]} {
    set slower [regsub {_L$} $name _R]
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $slower] eq "NULL"} {
    return ""
  }
  return $slower
}

# The cells to slow: each new buffer, then the tree buffer that drives it
set cells {}
foreach buffer $buffers {
  lappend cells $buffer
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
      lappend cells $inst
    }
  }
}

set hold [pst_trim_hold]
set changed 0
puts [format "pst eco trim: hold %.1f ps, register clock slew %.1f ps at most; cells to slow: %s" \
  $hold [pst_trim_slew] [lmap cell $cells {$cell getName}]]
foreach cell $cells {
  while {$hold < $target} {
    set master [$cell getMaster]
    set slower_name [pst_trim_slower [$master getName]]
    if {$slower_name eq ""} {
      puts "pst eco trim: [$cell getName] has no slower threshold than [$master getName] in the database"
      break
    }
    $cell swapMaster [$db findMaster $slower_name]
    set new_hold [pst_trim_hold]
    set slew [pst_trim_slew]
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    puts [format "pst eco trim: %s as %s: hold %.1f ps, register clock slew %.1f ps at most, setup at SS %.1f ps" \
      [$cell getName] $slower_name $new_hold $slew $setup]
    if {$new_hold <= $hold || $slew > $slew_bound || $setup < $setup_margin} {
      $cell swapMaster $master
      puts "pst eco trim: $slower_name taken back"
      break
    }
    set hold $new_hold
    incr changed
  }
}
pst_eco_slack "trimmed"
if {$changed > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "pst eco trim: $changed threshold steps written to 5_2_route.odb"
} else {
  puts "pst eco trim: no change, database left as it is"
}
