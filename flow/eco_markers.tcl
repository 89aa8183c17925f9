# Router markers on routed nets, taken up before the ECO route runs again
#
# The ECO route stops after two router passes (flow/eco_route.tcl), and
# twice it left a cut spacing marker on a clock net that it had routed: a
# V6 Lef58CutSpacingTable on clknet_1_0_0_clk_dsp_root_regs in run 36,
# which sign-off's routing check failed on, and a V5 one on
# clknet_leaf_7_clk_dsp_root_regs in run 37, which two further passes on
# the routed net left in place. Each marker names that one net alone.
#
# This step reads the last ECO route's marker report (5_route_eco_drc.rpt).
# For each marker whose sources are signal nets only, with no supply net,
# instance or obstruction among them, it takes the wires off those nets, so
# that the next route lays them anew instead of repairing them in place.
# Metal spacing markers on M1 and M2 are left alone: in run 37 each of the
# 657 named a clock net of the tree's non-default rule, against a supply
# rail (571), an instance's shape (49) or another net (37); run 35's route
# of the same layout had left none, and sign-off's routing check listed
# none of run 36's 657 such markers. The nets go to
# 5_2_route_eco_markers.txt; the Makefile runs the ECO route again when
# this list or flow/eco_hold.tcl's is not empty. The database is the hold
# step's when that step added buffers, else the ECO route's.

set list_file $::env(RESULTS_DIR)/5_2_route_eco_markers.txt
file delete -force $list_file
set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
if {![file exists $report]} {
  puts "pst eco markers: no ECO route marker report ($report), nothing to do"
  exit
}

set hold_list $::env(RESULTS_DIR)/5_2_route_eco_hold.txt
if {[file exists $hold_list] && [file size $hold_list] > 0} {
  set odb 5_2_route_eco.odb
} else {
  set odb 5_2_route.odb
}
read_db $::env(RESULTS_DIR)/$odb
set block [ord::get_db_block]

# Each marker: its type and its sources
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
  if {[regexp {^\s*bbox = .* on Layer (\S+)$} $line -> layer]} {
    if {$type eq "" || $sources eq ""} {
      error "pst eco markers: a box without a marker type or sources in $report: $line"
    }
    lappend markers [list $type $sources $layer]
    set type ""
    set sources ""
  }
}
close $stream

set nets [dict create]
set kept 0
set pin_access 0
foreach marker $markers {
  lassign $marker type sources layer
  if {$type eq "Metal Spacing" && $layer in {M1 M2}} {
    incr pin_access
    continue
  }
  set signal {}
  set other 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "pst eco markers: marker source $source is not a net of $odb"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        incr other
      } else {
        lappend signal $net
      }
    } else {
      incr other
    }
  }
  if {$other > 0 || $signal eq {}} {
    incr kept
    continue
  }
  foreach net $signal {
    dict lappend nets [$net getName] "$type on $layer"
  }
}
puts "pst eco markers: [llength $markers] markers in $report, $pin_access metal spacing on M1 or M2 and $kept others with a supply net, an instance or an obstruction left alone"

if {[dict size $nets] == 0} {
  puts "pst eco markers: no marker on signal nets alone, database left as it is"
  exit
}
set stream [open $list_file.partial w]
dict for {name types} $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
  puts "pst eco markers: $name ([join [lsort -unique $types] {, }]), wires taken off"
}
close $stream
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
file rename -force $list_file.partial $list_file
puts "pst eco markers: [dict size $nets] nets to route again, written to 5_2_route_eco.odb"
