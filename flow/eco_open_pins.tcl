# Take the wires off the nets of pins that the ECO route found without access
#
# An ECO's detailed route on a routed database can stop with DRT-1231 (a pin
# without an access point) on a net that the ECO did not touch. The router
# then routes again once that net has no wires. PST_ECO_OPEN_PINS lists the
# pins as the error names them, one a line; names keep the database's
# backslashes, so the lines are split, not read as a Tcl list.

read_db $::env(RESULTS_DIR)/5_2_route_eco.odb
set block [ord::get_db_block]
set count 0
foreach pin [split [string trim $::env(PST_ECO_OPEN_PINS)] "\n"] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "pst eco: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pst eco: no net on pin $pin"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
  puts "pst eco: wires taken off [[$iterm getNet] getName] at $pin"
}
if {$count == 0} {
  error "pst eco: no wires to take off at $::env(PST_ECO_OPEN_PINS)"
}
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
