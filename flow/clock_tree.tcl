# Clock tree set-up

# Estimate clock wires on M5, where the upper tree levels are routed.
# The platform's figure (51 ohm/um) is close to M1 and overstates insertion.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the clk_dsp mux beside its port at the south centre
set port_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set mux [$block findInst u_dsp_mux.u_mux]
set mux_width [[$mux getMaster] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$mux setLocation [expr {$port_x - $mux_width / 2}] [expr {[[$block getCoreArea] yMin] + $row_height}]
$mux setPlacementStatus PLACED
puts "pst clock: u_dsp_mux placed at [expr {$port_x / double($dbu)}] um beside the clk_dsp port"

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
