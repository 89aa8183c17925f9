# Clock slew repair on the routed database
#
# The tree builder can hang a few registers far from their leaf buffer on a
# leaf net: in release run 35 the leaf buffer of clknet_leaf_7_clk_dsp_root_regs
# stood at x 88 um, 26 of its registers within 13 um of it and four at x 123
# to 168 um, which sign-off read at up to 69.3 ps of clock slew at the
# typical corner (limit 60 ps). This step gives such registers a buffer of
# their own beside them. PST_ECO_CLOCK_DRIVER chooses what drives it:
# - parent: the net that drives the old leaf buffer, so that the new buffer
#   is a sibling of the old one and the registers keep their number of tree
#   stages. Their clock then comes about 29 ps earlier at the fast corner
#   than on the old wire's end, which took two scan paths launched there
#   below hold (run 36); flow/eco_trim.tcl and flow/eco_hold.tcl repair
#   those.
# - leaf: the old leaf net, so that the leaf wire ends at one buffer input.
#   The registers get one tree stage more and their clock comes 16 to 21 ps
#   later at the fast corner and 34 ps after the latest register at the
#   slow corner, which took clock skew to 106.3 ps (run 37).
#
# A register clock pin is taken when its slew on the routed extraction,
# the largest over the flow's corners (the slow one), exceeds
# PST_ECO_CLOCK_SLEW ps. Sign-off judges clock slew at the typical corner,
# which read 0.94 of the slow corner's slew at run 35's worst pin, so the
# bound keeps a margin for the change to sign-off's extraction. SRAM clock
# pins are left out: each hangs alone on its gate copy's net, whose delay is
# its scheduled offset, and their slews were at most 55.0 ps at the typical
# corner in run 35.
#
# pst_eco_clock_find reads the pins over the bound on the routed timing, and
# pst_eco_clock_apply then changes the database. The nets it changes lose
# their parasitics, so timing read after it is not the routed timing:
# flow/eco.tcl applies it after every timing repair, takes the wires off the
# changed nets, and flow/eco_route.tcl routes them again and reports the
# timing on their new extraction. flow/eco_trim.tcl then tries slower
# thresholds on the new buffers and their driver where that extraction
# shows hold misses.

# Register clock pins over the bound, as a dict from net name to a list of
# {iterm slew} pairs
proc pst_eco_clock_find {} {
  set block [ord::get_db_block]
  set bound $::env(PST_ECO_CLOCK_SLEW)

  # Register clock pins over the bound, by their net
  set groups [dict create]
  set worst 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "pst eco clock: no slew at [get_full_name $pin]"
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $bound} {
      set net [$iterm getNet]
      dict lappend groups [$net getName] [list $iterm $slew]
    }
  }
  # Slews are read in ps: a worst slew under 1 would mean another unit
  if {$count == 0 || $worst < 1.0} {
    error [format "pst eco clock: worst clock slew %.4f over %d register pins; not a reading in ps" $worst $count]
  }
  puts [format "pst eco clock: worst register clock slew %.1f ps over %d pins, %d nets over %.1f ps" \
    $worst $count [dict size $groups] $bound]
  dict for {net_name entries} $groups {
    foreach entry $entries {
      lassign $entry iterm slew
      puts [format "pst eco clock: %s/%s on %s, %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name $slew]
    }
  }
  return $groups
}

# Give each net's registers over the bound a buffer of their own, driven by
# the net above their leaf buffer or by their old leaf net
# (PST_ECO_CLOCK_DRIVER); returns the nets changed
proc pst_eco_clock_apply {groups} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $::env(PST_ECO_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    error "pst eco clock: no master $::env(PST_ECO_CLOCK_BUFFER)"
  }
  set changed {}
  set added {}
  set index 0
  dict for {net_name entries} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "pst eco clock: net $net_name has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![regexp {^BUF} $driver_master]} {
      error "pst eco clock: $net_name is driven by $driver_master, not a buffer"
    }
    switch -exact -- $::env(PST_ECO_CLOCK_DRIVER) {
      parent {
        set source [[$driver_inst findITerm A] getNet]
        if {$source eq "NULL"} {
          error "pst eco clock: leaf buffer [$driver_inst getName] has no input net"
        }
      }
      leaf {
        set source $net
      }
      default {
        error "pst eco clock: PST_ECO_CLOCK_DRIVER is '$::env(PST_ECO_CLOCK_DRIVER)', not parent or leaf"
      }
    }

    # The new buffer stands at the centre of the registers it takes
    set xs {}
    set ys {}
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span > $::env(PST_ECO_CLOCK_SPAN)} {
      error [format "pst eco clock: the registers over the bound on %s span %.1f um, more than %s um for one buffer" \
        $net_name $span $::env(PST_ECO_CLOCK_SPAN)]
    }
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]

    set name "clkbuf_slew_${index}_$net_name"
    set new_net [odb::dbNet_create $block "clknet_slew_${index}_$net_name"]
    $new_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $new_net setNonDefaultRule $rule
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $new_net
    foreach entry $entries {
      lassign $entry iterm slew
      $iterm disconnect
      $iterm connect $new_net
      puts [format "pst eco clock: %s/%s, %.1f ps, from %s to %s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $net_name $name]
    }
    puts [format "pst eco clock: %s (%s) driven by %s, at %.2f %.2f um, span %.1f um" \
      $name [$master getName] [$source getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $span]
    if {$source ne $net} {
      lappend changed $source
    }
    lappend changed $net $new_net
    lappend added $buffer
    incr index
  }
  if {$added eq {}} {
    return {}
  }

  # Legalize the new buffers alone: every other cell is held in place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $added {
    lassign [$buffer getLocation] x y
    puts [format "pst eco clock: %s placed at %.3f %.3f um" [$buffer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $changed
}
