# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each DFFHQN for the SDFH of its size and Vt
# SDFH keeps the pins D, CLK and QN with the same function while SE is 0,
# so the flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
  }
  if {[$inst isDoNotTouch]} {
    error "scan_swap: [$inst getName] is dont_touch"
  }
  set name [$inst getName]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set module [$inst getModule]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name $region 0 $module]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Tie each clock gate's test enable that synthesis tied low to scan_en
set gates 0
set ties {}
set others {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    lappend others [$inst getName]
    continue
  }
  if {$net ne "NULL"} {
    $test disconnect
    lappend ties $net
  }
  $test connect $scan_enable
  incr gates
}

# Remove tie cells left without loads
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}

# Report flops left out of the chains
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
    dict incr kept $master
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $gates clock gate test enables tied to scan_en"
foreach name $others {
  puts "scan_swap: clock gate $name keeps its own test enable"
}
dict for {master count} $kept {
  puts "scan_swap: $count $master left unscanned"
}

# Write the floorplan's SDC from the project's constraints
# The swap destroys each flop and makes it again, and OpenSTA then drops the
# old pins from the exceptions that named them: the grant crossing's two cuts
# lost their -through and -to pins, and the SDC written after the swap cut
# every path from clk_scan from placement on (run 31's 2_1_floorplan.sdc to
# 6_final.sdc). Every later stage loads this SDC, so it is the project's
# constraints, copied as they are, which find the new pins when read.
proc ::orfs_write_sdc {output_file} {
  if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
    return
  }
  set stream [open $::env(PST_SDC_FILE)]
  set text [read $stream]
  close $stream
  set stream [open $output_file w]
  puts $stream "# Written by flow/scan_swap.tcl: a copy of $::env(PST_SDC_FILE), read again by each stage once the scan flops are in"
  puts -nonewline $stream $text
  close $stream
  puts "scan_swap: $output_file copied from the project's constraints"
}
