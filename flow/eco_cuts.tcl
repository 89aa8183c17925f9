# Cut spacing at one-track jogs, mended on the routed wire
#
# The last ECO route can leave a cut spacing marker between the two cuts of
# a jog from one track of a layer to the next one: the wire comes along
# track A, steps down through a via, runs one pitch on the layer below and
# steps up through a second via onto track B. On V5 the two
# cuts of such a jog are 64 nm apart and their gap is 32 nm, under the
# 34 nm of the layer's spacing table; run 37 left one of these on
# clknet_leaf_7_clk_dsp_root_regs, and the router lays that net the same way
# each time it routes it. Run 36 left one on V6 (M6 to M7) on
# clknet_1_0_0_clk_dsp_root_regs.
#
# This step reads the last ECO route's marker report (5_route_eco_drc.rpt).
# For each cut spacing marker that names one signal net alone and lies
# between two cuts of that net joined by such a jog, it moves one of the two
# pieces on the upper layer onto the other's track, from its far end: the
# pieces of the lower layer there are lengthened or shortened to the new
# track, the via and patches there go with it, and the jog with its two
# vias goes away. Either piece may be the one that moves; the first whose
# result passes the checks below is kept.
# Each change is checked before it is kept:
# - the router's own checker (drt::check_drc) over the changed region, 2 um
#   around it, finds the marker gone and no marker that it did not find
#   before the change (flow/eco_cuts_check.tcl runs it on the database as
#   it was and as changed, each in a process of its own);
# - the net's wire shapes form as many connected groups as before;
# - the wire reads back as it was written, every other piece as it was.
# A marker of this kind that no change mends stops the step with an error.
# The changed nets go to 5_2_route_eco_cuts.txt, and the database is written
# back to 5_2_route.odb.

set pst_cuts_dir [file dirname [file normalize [info script]]]
set list_file $::env(RESULTS_DIR)/5_2_route_eco_cuts.txt
file delete -force $list_file
set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
if {![file exists $report]} {
  puts "pst eco cuts: no ECO route marker report ($report), nothing to do"
  exit
}

# Markers of a report: {type sources layer {x1 y1 x2 y2}} with the box in database units
proc pst_cuts_markers {report dbu} {
  set stream [open $report]
  set markers {}
  set type ""
  set sources ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        error "pst eco cuts: a box without a marker type in $report: $line"
      }
      set box {}
      foreach v [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($v * $dbu)}]
      }
      lappend markers [list $type $sources $layer $box]
      set type ""
      set sources ""
      continue
    }
    if {[regexp {bbox} $line]} {
      error "pst eco cuts: unparsed line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# A wire as a list of items, one per path of the router's encoding:
# {seg layer wtype {x1 y1} {x2 y2}}, {via layer wtype {x y} via_name},
# {rect layer wtype {x y} {dx1 dy1 dx2 dy2}}
proc pst_cuts_decode {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set items {}
  set cur {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {$cur ne {}} {
        lappend items [pst_cuts_item $cur]
      }
      set cur [list path [[$dec getLayer] getName] [$dec getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend cur [list point [$dec getPoint]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend cur [list via [[$dec getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the four offsets are the data of the rectangle's opcode and of the three that follow
      set id [$dec getJunctionId]
      if {([$wire getOpcode $id] & 31) != 14} {
        error "pst eco cuts: opcode [$wire getOpcode $id] at $id is not a rectangle"
      }
      set rect {}
      for {set k 0} {$k < 4} {incr k} {
        if {$k > 0 && ([$wire getOpcode [expr {$id + $k}]] & 31) != 11} {
          error "pst eco cuts: opcode [$wire getOpcode [expr {$id + $k}]] at [expr {$id + $k}] is not an operand of a rectangle"
        }
        lappend rect [$wire getData [expr {$id + $k}]]
      }
      lappend cur [list rect $rect]
    } else {
      error "pst eco cuts: wire opcode $op is not one the router writes here"
    }
  }
  if {$cur ne {}} {
    lappend items [pst_cuts_item $cur]
  }
  return $items
}

proc pst_cuts_item {path} {
  set layer [lindex $path 1]
  set wtype [lindex $path 2]
  set ops [lrange $path 3 end]
  set kinds [lmap op $ops {lindex $op 0}]
  if {$kinds eq {point point}} {
    return [list seg $layer $wtype [lindex $ops 0 1] [lindex $ops 1 1]]
  }
  if {$kinds eq {point via}} {
    return [list via $layer $wtype [lindex $ops 0 1] [lindex $ops 1 1]]
  }
  if {$kinds eq {point rect}} {
    return [list rect $layer $wtype [lindex $ops 0 1] [lindex $ops 1 1]]
  }
  error "pst eco cuts: a wire path of the form '$kinds' is not one the router writes here"
}

proc pst_cuts_encode {wire items} {
  set tech [[ord::get_db] getTech]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach item $items {
    lassign $item kind layer wtype p a
    $enc newPath [$tech findLayer $layer] $wtype
    $enc addPoint {*}$p
    switch $kind {
      seg { $enc addPoint {*}$a }
      via { $enc addTechVia [$tech findVia $a] }
      rect { $enc addRect {*}$a }
    }
  }
  $enc end
}

# Shapes of a wire as strings, for the comparison of everything left unchanged
proc pst_cuts_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set s [$pshape cget -shape]
      if {[$s isVia]} {
        set name [[$s getTechVia] getName]
      } else {
        set name [[$s getTechLayer] getName]
      }
      lappend shapes "$name [$s xMin] [$s yMin] [$s xMax] [$s yMax]"
    }
  }
  return [lsort $shapes]
}

# Rectangles of an item per layer: {layer x1 y1 x2 y2}
proc pst_cuts_rects {item} {
  set tech [[ord::get_db] getTech]
  lassign $item kind layer wtype p a
  lassign $p x y
  switch $kind {
    seg {
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      lassign $a x2 y2
      return [list [list $layer [expr {min($x, $x2) - $half}] [expr {min($y, $y2) - $half}] \
        [expr {max($x, $x2) + $half}] [expr {max($y, $y2) + $half}]]]
    }
    via {
      set rects {}
      foreach box [[$tech findVia $a] getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $rects
    }
    rect {
      lassign $a dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
    }
  }
}

proc pst_cuts_find {parentvar i} {
  upvar $parentvar parent
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# Connected groups of a wire's shapes: touching rectangles of one layer,
# and the layers of one via, are joined
proc pst_cuts_groups {items} {
  set rects {}
  set owner {}
  set n 0
  foreach item $items {
    foreach r [pst_cuts_rects $item] {
      lappend rects $r
      lappend owner $n
    }
    incr n
  }
  set count [llength $rects]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] li ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] lj bx1 by1 bx2 by2
      set join 0
      if {[lindex $owner $i] == [lindex $owner $j]} {
        set join 1
      } elseif {$li eq $lj && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set join 1
      }
      if {$join} {
        set ri [pst_cuts_find parent $i]
        set rj [pst_cuts_find parent $j]
        if {$ri != $rj} {
          lset parent $ri $rj
        }
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lappend roots [pst_cuts_find parent $i]
  }
  return [llength [lsort -unique $roots]]
}

proc pst_cuts_at {item p} {
  lassign $item kind layer wtype a b
  if {$kind eq "seg"} {
    return [expr {$a eq $p || $b eq $p}]
  }
  return [expr {$a eq $p}]
}

proc pst_cuts_other_end {item p} {
  lassign $item kind layer wtype a b
  if {$a eq $p} {
    return $b
  }
  return $a
}

# The change that moves the horizontal piece ending at the jog's via vmove
# onto the track of the jog's other via vkeep. Returns the new item list, or
# a reason why the pattern does not hold.
proc pst_cuts_move {items jog vmove vkeep lower upper axis} {
  set pm [lindex $items $vmove 3]
  set pk [lindex $items $vkeep 3]
  # the horizontal pieces at the two vias
  set moved {}
  set kept {}
  set i 0
  foreach item $items {
    if {$i ni [list $jog $vmove $vkeep]} {
      if {[pst_cuts_at $item $pm]} {
        if {[lindex $item 0] eq "seg" && [lindex $item 1] eq $upper} {
          lappend moved $i
        } else {
          return [list fail "another shape at the jog's end $pm"]
        }
      }
      if {[pst_cuts_at $item $pk]} {
        if {[lindex $item 0] eq "seg" && [lindex $item 1] eq $upper} {
          lappend kept $i
        } else {
          return [list fail "another shape at the jog's end $pk"]
        }
      }
    }
    incr i
  }
  if {[llength $moved] != 1 || [llength $kept] != 1} {
    return [list fail "not one piece on $upper at each end of the jog"]
  }
  set moved [lindex $moved 0]
  set kept [lindex $kept 0]
  # coordinate index along the track (0: x for a horizontal upper layer) and across it
  set along [expr {$axis eq "HORIZONTAL" ? 0 : 1}]
  set across [expr {1 - $along}]
  set far [pst_cuts_other_end [lindex $items $moved] $pm]
  set kfar [pst_cuts_other_end [lindex $items $kept] $pk]
  set track [lindex $pk $across]
  set newfar $far
  lset newfar $across $track
  # the kept piece must run away from the moved one, so that it can be lengthened to it
  set s1 [expr {[lindex $far $along] - [lindex $pk $along]}]
  set s2 [expr {[lindex $kfar $along] - [lindex $pk $along]}]
  if {$s1 * $s2 >= 0} {
    return [list fail "the pieces on $upper do not run away from each other"]
  }
  # the far end: one via down to the lower layer, pieces on the lower layer
  # that run across the tracks, and patches; nothing else
  set farvia {}
  set farsegs {}
  set farrects {}
  set i 0
  foreach item $items {
    if {$i != $moved && [pst_cuts_at $item $far]} {
      lassign $item kind layer
      if {$kind eq "via" && [lindex $item 4] eq [lindex $items $vmove 4]} {
        lappend farvia $i
      } elseif {$kind eq "seg" && $layer eq $lower} {
        set g [pst_cuts_other_end $item $far]
        if {[lindex $g $along] != [lindex $far $along]} {
          return [list fail "a piece on $lower at the far end $far does not cross the tracks"]
        }
        lappend farsegs $i
      } elseif {$kind eq "rect" && $layer in [list $lower $upper]} {
        lappend farrects $i
      } else {
        return [list fail "another shape at the far end $far"]
      }
    }
    incr i
  }
  if {[llength $farvia] != 1 || [llength $farsegs] == 0} {
    return [list fail "the far end $far is not one via with pieces on $lower"]
  }
  set farvia [lindex $farvia 0]
  # each lower piece at the far end now ends at the via's new place; a
  # piece that would shrink to a point goes away
  set new {}
  set i 0
  foreach item $items {
    if {$i in [list $jog $vmove $vkeep $moved]} {
      # the jog, its vias and the moved piece go away
    } elseif {$i == $kept} {
      lappend new [list seg $upper [lindex $item 2] $newfar $kfar]
    } elseif {$i == $farvia || $i in $farrects} {
      lappend new [lreplace $item 3 3 $newfar]
    } elseif {$i in $farsegs} {
      set g [pst_cuts_other_end $item $far]
      if {$g ne $newfar} {
        lappend new [list seg $lower [lindex $item 2] $g $newfar]
      }
    } else {
      lappend new $item
    }
    incr i
  }
  return [list ok $new [concat [list $moved $kept $farvia $jog $vmove $vkeep] $farsegs $farrects]]
}

# The router's checker over a box, in a process of its own (flow/eco_cuts_check.tcl)
proc pst_cuts_check {db box report} {
  file delete -force $report
  set script [file join $::pst_cuts_dir eco_cuts_check.tcl]
  exec env PST_CUTS_DB=$db PST_CUTS_BOX=$box PST_CUTS_REPORT=$report \
    openroad -no_init -no_splash -threads 4 -exit $script >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "pst eco cuts: no report from the router's checker on $db"
  }
}

read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
if {[$block getGCellGrid] eq "NULL"} {
  error "pst eco cuts: 5_2_route.odb has no gcell grid for the router's checker"
}

set targets {}
foreach marker [pst_cuts_markers $report $dbu] {
  lassign $marker type sources layer box
  if {![string match "*CutSpacing*" $type]} {
    continue
  }
  if {[llength $sources] != 1 || ![regexp {^net:(.*)$} [lindex $sources 0] -> name]} {
    continue
  }
  lappend targets [list $name $layer $box $type]
}
if {$targets eq {}} {
  puts "pst eco cuts: no cut spacing marker of one net in $report, database left as it is"
  exit
}

set changed {}
set check_index 0
foreach target $targets {
  lassign $target name cut box type
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "pst eco cuts: marker net $name has no wire in 5_2_route.odb"
  }
  set wire [$net getWire]
  set items [pst_cuts_decode $wire]
  set before_shapes [pst_cuts_shapes $wire]
  set before_groups [pst_cuts_groups $items]
  # the wire written back unchanged must read back the same
  pst_cuts_encode $wire $items
  if {[lsort [pst_cuts_decode $wire]] ne [lsort $items] || [pst_cuts_shapes $wire] ne $before_shapes} {
    error "pst eco cuts: the wire of $name does not read back as written"
  }
  # the two cuts on either side of the marker
  lassign $box mx1 my1 mx2 my2
  set vias {}
  set i 0
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign [lindex $item 3] x y
      foreach b [[$tech findVia [lindex $item 4]] getBoxes] {
        if {[[$b getTechLayer] getName] ne $cut} {
          continue
        }
        if {$x + [$b xMin] <= $mx2 + 1 && $x + [$b xMax] >= $mx1 - 1 \
              && $y + [$b yMin] <= $my2 + 1 && $y + [$b yMax] >= $my1 - 1} {
          lappend vias $i
        }
      }
    }
    incr i
  }
  if {[llength $vias] != 2} {
    error "pst eco cuts: $type on $cut at $box of $name lies beside [llength $vias] cuts of the net, not 2"
  }
  lassign $vias va vb
  set pa [lindex $items $va 3]
  set pb [lindex $items $vb 3]
  set via [$tech findVia [lindex $items $va 4]]
  set lower [[$via getBottomLayer] getName]
  set upper [[$via getTopLayer] getName]
  set axis [[$tech findLayer $upper] getDirection]
  # the jog: one piece on the lower layer between the two cuts
  set jog {}
  set i 0
  foreach item $items {
    if {[lindex $item 0] eq "seg" && [lindex $item 1] eq $lower} {
      if {([lindex $item 3] eq $pa && [lindex $item 4] eq $pb) || ([lindex $item 3] eq $pb && [lindex $item 4] eq $pa)} {
        lappend jog $i
      }
    }
    incr i
  }
  if {[llength $jog] != 1} {
    error "pst eco cuts: the cuts at $pa and $pb of $name are not joined by one piece on $lower"
  }
  set jog [lindex $jog 0]
  set region_pad [expr {2 * $dbu}]
  set done 0
  set reasons {}
  foreach {vmove vkeep} [list $va $vb $vb $va] {
    lassign [pst_cuts_move $items $jog $vmove $vkeep $lower $upper $axis] status new touched
    if {$status ne "ok"} {
      lappend reasons $new
      continue
    }
    # region of every shape that changes
    set x1 $mx1; set y1 $my1; set x2 $mx2; set y2 $my2
    foreach i $touched {
      foreach r [pst_cuts_rects [lindex $items $i]] {
        lassign $r l a1 b1 a2 b2
        set x1 [expr {min($x1, $a1)}]; set y1 [expr {min($y1, $b1)}]
        set x2 [expr {max($x2, $a2)}]; set y2 [expr {max($y2, $b2)}]
      }
    }
    set region [list [expr {$x1 - $region_pad}] [expr {$y1 - $region_pad}] [expr {$x2 + $region_pad}] [expr {$y2 + $region_pad}]]
    incr check_index
    set before_report $::env(REPORTS_DIR)/5_route_eco_cuts_before_$check_index.rpt
    pst_cuts_check $::env(RESULTS_DIR)/5_2_route.odb $region $before_report
    set before_markers [pst_cuts_markers $before_report $dbu]
    pst_cuts_encode $wire $new
    set trial $::env(RESULTS_DIR)/5_2_route_eco_cuts_trial.odb
    write_db $trial
    set after_report $::env(REPORTS_DIR)/5_route_eco_cuts_after_$check_index.rpt
    pst_cuts_check $trial $region $after_report
    file delete $trial
    set after_markers [pst_cuts_markers $after_report $dbu]
    set bad {}
    set target_before 0
    foreach m $before_markers {
      if {[lindex $m 2] eq $cut && [lindex $m 3] eq $box} {
        incr target_before
      }
    }
    foreach m $after_markers {
      if {[lsearch -exact $before_markers $m] < 0 || ([lindex $m 2] eq $cut && [lindex $m 3] eq $box)} {
        lappend bad $m
      }
    }
    # the new wire: its groups, and every item read back as it was written
    set after_items [pst_cuts_decode $wire]
    set after_groups [pst_cuts_groups $after_items]
    if {[lsort $after_items] ne [lsort $new]} {
      lappend bad "the wire read back differs from the one written"
    }
    set now [llength $new]
    puts "pst eco cuts: $name, [llength $before_markers] markers in [join $region { }] before, [llength $after_markers] after, target marker found before: $target_before, groups $before_groups before, $after_groups after"
    if {$target_before != 1} {
      lappend bad "the router's checker did not find the report's marker"
    }
    if {$bad eq {} && $after_groups == $before_groups} {
      set done 1
      puts "pst eco cuts: $name ($type on $cut at [join $box { }]): the piece on $upper at [lindex $items $vmove 3] moved onto the track at [lindex $items $vkeep 3], $now items, [llength $items] before"
      lappend changed $name
      break
    }
    lappend reasons "moving the piece at [lindex $items $vmove 3]: [join $bad {; }] (groups $before_groups before, $after_groups after)"
    pst_cuts_encode $wire $items
    if {[lsort [pst_cuts_decode $wire]] ne [lsort $items] || [pst_cuts_shapes $wire] ne $before_shapes} {
      error "pst eco cuts: the wire of $name did not come back as it was"
    }
  }
  if {!$done} {
    error "pst eco cuts: no change mends $type on $cut at $box of $name: [join $reasons {; }]"
  }
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
set stream [open $list_file w]
foreach name $changed {
  puts $stream $name
}
close $stream
puts "pst eco cuts: [llength $changed] nets changed, written to 5_2_route.odb"
