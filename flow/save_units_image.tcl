# Layout picture with the units told apart
# Flops keep their unit in their names (u_lms.delta[3]...), while synthesis
# and repair leave the logic cells without one. Each unnamed data cell takes
# the unit of the nearest named cell that it feeds, as the power measurement
# does (scripts/measure/power.py). Clock-tree cells and cells that feed no
# named cell stay unmarked.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Highlight group of each unit; the small units share groups
set group_of [dict create u_cache 0 u_stokes 1 u_lms 2 u_wb 3 u_coef 4 u_ctrl 5 \
  u_grant 6 u_tap 6 u_tbuf 6 u_pkt 7]

# Label of each unit in the picture
set label_of [dict create u_cache cache u_stokes Stokes u_lms LMS u_wb write-back \
  u_coef coefficients u_ctrl control u_grant grant u_tap tap u_tbuf tap \
  u_pkt packets]

# Named cells first
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit] && [dict exists $group_of $unit]} {
    dict set owner $name $unit
    lappend queue $inst
  }
}
set named [llength $queue]

# Then backwards through each cell's inputs, nearest first
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $owner [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [dict exists $owner [$source getName]]} {
        continue
      }
      dict set owner [$source getName] $unit
      lappend queue $source
    }
  }
}
puts "units image: [dict size $owner] cells in units, $named of them named"

# Each unit's name where its cells are densest (15 um squares)
set dbu [$block getDbUnitsPerMicron]
set square [expr {15 * $dbu}]
set counts [dict create]
dict for {name unit} $owner {
  set label [dict get $label_of $unit]
  lassign [[$block findInst $name] getLocation] x y
  dict incr counts [list $label [expr {$x / $square}] [expr {$y / $square}]]
}
set best [dict create]
dict for {key n} $counts {
  set label [lindex $key 0]
  if {![dict exists $best $label] || $n > [lindex [dict get $best $label] 0]} {
    dict set best $label [list $n [lindex $key 1] [lindex $key 2]]
  }
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  dict for {name unit} $owner {
    gui::highlight_inst $name [dict get $group_of $unit]
  }
  dict for {label place} $best {
    lassign $place n bx by
    add_label -position [list [expr {($bx + 0.5) * 15}] [expr {($by + 0.5) * 15}]] \
      -anchor center -color white -size 20 $label
  }
  gui::fit
  save_image -resolution 0.3 $::env(IMAGE_FILE)
} false
