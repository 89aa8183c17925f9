# Clock tree set-up

# Estimate clock wires on M5, where the upper tree levels are routed.
# The platform's figure (51 ohm/um) is close to M1 and overstates insertion.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked
# well before the registers; they are hung on the register tree afterwards.
set ::pst_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::pst_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pst clock: [llength $::pst_sram_clock_pins] SRAM clock pins taken off the tree"

# Split the large root gates by region
# A gate whose registers spread across a unit drives a deep subtree: the
# cache gate alone came out 90 ps later than the other units (run 09), and
# the Stokes and loop gates, with 2,000 registers each, four tree levels
# under the gate against three under a cache copy. Copies of a gate on the
# same enable and test enable each take the registers nearest them, found
# by k-means on their locations.
proc split_gate {block name copies} {
  set dbu [$block getDbUnitsPerMicron]
  set gate [$block findInst $name]
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set centres {}
  for {set k 0} {$k < $copies} {incr k} {
    lassign [lrange [lindex $sinks [expr {$k * [llength $sinks] / $copies}]] 1 2] x y
    lappend centres [list $x $y]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $copies {0 0 0}]
    set members [lrepeat $copies {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $copies} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    for {set k 0} {$k < $copies} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  for {set k 0} {$k < $copies} {incr k} {
    lassign [lindex $centres $k] cx cy
    if {$k == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$k]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate_net getName]_$k]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm [lindex $members $k] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    puts [format "pst clock: %s copy %d at %.1f %.1f um with %d registers" $name $k \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength [lindex $members $k]]]
  }
}
foreach {name copies} $::env(PST_ROOT_GATE_COPIES) {
  split_gate $block $name $copies
}
global_connect
detailed_placement
