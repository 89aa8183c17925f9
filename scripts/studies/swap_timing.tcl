# Worst setup and hold slack of one mode and corner, before and after a
# list of masters (from scripts/studies/leakage_recovery.tcl) is applied
#
# Environment: STUDY_ODB, STUDY_SPEF, STUDY_SWAPS, STUDY_CORNER (SS or FF),
# STUDY_MODE (func or shift), PST_ROOT, PLATFORM_DIR.

set platform $::env(PLATFORM_DIR)
set corner $::env(STUDY_CORNER)
read_db $::env(STUDY_ODB)
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach vt {LVT SLVT RVT} {
  foreach pattern {AO_%s_@_nldm_211120.lib.gz INVBUF_%s_@_nldm_220122.lib.gz
      OA_%s_@_nldm_211120.lib.gz SEQ_%s_@_nldm_220123.lib SIMPLE_%s_@_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $corner] [format $pattern $vt]]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PST_ROOT)/constraints/pst_$::env(STUDY_MODE).sdc
read_spef $::env(STUDY_SPEF)
puts "swap timing: $::env(STUDY_MODE) at $corner before"
report_worst_slack -max
report_worst_slack -min

set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set stream [open $::env(STUDY_SWAPS)]
while {[gets $stream line] >= 0} {
  # Names keep their escapes, so the line is cut at its last space
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set master [$db findMaster [string range $line [expr {$cut + 1}] end]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap timing: unreadable line: $line"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr count
  }
}
close $stream
puts "swap timing: $::env(STUDY_MODE) at $corner after $count swaps"
report_worst_slack -max
report_worst_slack -min

# The same figures with every delay and arrival found again, since the
# leakage study's own process read a worst setup slack that this
# incremental update does not
sta::delays_invalid
sta::arrivals_invalid
puts "swap timing: $::env(STUDY_MODE) at $corner after $count swaps, delays found again"
report_worst_slack -max
report_worst_slack -min
