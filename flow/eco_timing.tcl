# Timing ECO reports

source [file join [file dirname [info script]] port_timing.tcl]

proc pst_eco_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "pst eco: %-8s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

proc pst_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  pst_eco_read_spef $spef
}

proc pst_eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Source the constraints again on the routed parasitics. The port budgets
  # count from the register nearest the mean clock arrival, which sign-off
  # chooses on the routed layout (flow/port_timing.tcl).
  pst_source_constraints
}

# Late clk_dsp arrival at a pin at the slow corner, in ps
proc pst_eco_clock_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {slow \^max clk_dsp \^ \(clock prop\)} [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || $time > $arrival} {
          set arrival $time
        }
      }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    error "pst eco: no clk_dsp arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Offsets of the scheduled SRAM clock pins from the mean register latency
proc pst_eco_offsets {} {
  sta::find_timing
  set scheduled [get_pins *u_macro/clk]
  set names [lmap pin $scheduled {get_full_name $pin}]
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk_dsp] {
    if {[get_full_name $pin] in $names} {
      continue
    }
    set total [expr {$total + [pst_eco_clock_arrival $pin]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set offsets {}
  foreach pin $scheduled {
    set offset [expr {[pst_eco_clock_arrival $pin] - $mean}]
    puts [format "pst eco: clock offset %7.1f ps at %s" $offset [get_full_name $pin]]
    lappend offsets [list $pin $offset]
  }
  return $offsets
}

# Nearest clock gate above a register clock pin, or "" for none
proc pst_eco_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Earliest late arrival of each gate's registers, and the latest of all
proc pst_eco_gate_arrivals {} {
  sta::find_timing
  set earliest [dict create]
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk_dsp] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pst_eco_clock_arrival $pin]
    set latest [expr {max($latest, $arrival)}]
    set gate [pst_eco_gate_of [$inst findITerm CLK]]
    if {$gate ne "" && (![dict exists $earliest $gate] || $arrival < [dict get $earliest $gate])} {
      dict set earliest $gate $arrival
    }
  }
  return [list $earliest $latest]
}
