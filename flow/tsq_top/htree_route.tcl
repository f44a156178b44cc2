# Wires of the smp_clk H-tree: the trunk on met4, the branches on met5, drawn before the global route

# The global router keeps a clock net in its layer range only where the range has a free track, and
# otherwise moves the net down to the nearest layer with room. Band A has one free met5 track per routing
# cell between the power straps, so the H-tree came out on met1 to met3 with detours. Its nets are drawn
# here instead, on tracks clear of the straps, as FIXED wires. The global router routes the other nets
# around them, and the detailed router leaves them as they are.

source flow/common/clock.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Tracks and straps
proc track_pattern {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set tracks [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$tracks getGridPatternX 0]
  }
  return [$tracks getGridPatternY 0]
}

proc strap_boxes {layer_name} {
  set boxes {}
  foreach net_name {VPWR VGND} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

lassign [track_pattern met4] met4_origin met4_count met4_step
lassign [track_pattern met5] met5_origin met5_count met5_step
set met4_obstacles [strap_boxes met4]
set met5_straps [strap_boxes met5]

# The partitions and the SRAMs keep met4 for themselves, so no drop lands over them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend met4_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pin points
# A stack lands on one of the pin's li1 shapes, at least half a contact inside it and as near a wanted x as
# the shape allows. It stays within 0.6 um of the middle of the row, clear of the via stacks that join the
# rails to the met4 straps. The candidates come nearest first, and among equals the one nearest the middle.
# The shapes are taken from the master and placed by the cell's orientation.
proc pin_points {iterm target_x} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set margin [to_dbu 0.085]
  set candidates {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "li1"} {
        continue
      }
      set x_low [$box xMin]
      set x_high [$box xMax]
      set y_low [$box yMin]
      set y_high [$box yMax]
      if {$x_high - $x_low < 2 * $margin || $y_high - $y_low < 2 * $margin} {
        continue
      }
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high}
        MY {lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high}
        R180 {
          lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
          lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
        }
        default {error "[$inst getName] has orientation $orient"}
      }
      set x [expr {min(max($target_x, $origin_x + $x_low + $margin), $origin_x + $x_high - $margin)}]
      set y [expr {$origin_y + ($y_low + $y_high) / 2}]
      set x [expr {$x / $::grid * $::grid}]
      set y [expr {$y / $::grid * $::grid}]
      set off_middle [expr {abs(2 * ($y - $origin_y) - $height) / 2}]
      if {$off_middle <= [to_dbu 0.6]} {
        lappend candidates [list $x $y [expr {abs($x - $target_x)}] $off_middle]
      }
    }
  }
  if {![llength $candidates]} {
    error "no li1 shape on [$inst getName]/[[$iterm getMTerm] getName] takes a contact"
  }
  set candidates [lsort -integer -index 3 $candidates]
  set points {}
  foreach candidate [lsort -integer -index 2 $candidates] {
    set point [lrange $candidate 0 1]
    if {$point ni $points} {
      lappend points $point
    }
  }
  return $points
}

# Drops
# Each pin reaches met4 on the track nearest a wanted x. The met3 jog to it is at least 0.7 um long, and the
# met4 drop either none or at least 1.1 um, so that each meets its minimum area and leaves no notch between
# its via landings. The drop keeps a via landing plus spacing from the straps and from the other drops, and
# its jog keeps the met3 spacing from the other jogs.
set drops {}
set jogs {}
proc clear_of {boxes x_low y_low x_high y_high} {
  foreach box $boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$x_low < $box_x_high && $x_high > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low} {
      return 0
    }
  }
  return 1
}

proc drop_box {point y_to track} {
  lassign $point x y
  set clearance [to_dbu 0.9]
  return [list [expr {$track - $clearance}] [expr {min($y, $y_to) - $clearance}] [expr {$track + $clearance}] [expr {max($y, $y_to) + $clearance}]]
}

proc jog_box {point track} {
  lassign $point x y
  set pad [to_dbu 0.19]
  return [list [expr {min($x, $track) - $pad}] [expr {$y - $pad}] [expr {max($x, $track) + $pad}] [expr {$y + $pad}]]
}

proc find_drop {point y_to target} {
  set x [lindex $point 0]
  set spacing [to_dbu 0.3]
  set nearest [expr {int(round(double($target - $::met4_origin) / $::met4_step))}]
  for {set step 0} {$step < 24} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      set track [expr {$::met4_origin + $index * $::met4_step}]
      lassign [drop_box $point $y_to $track] x_low y_low x_high y_high
      lassign [jog_box $point $track] jog_x_low jog_y_low jog_x_high jog_y_high
      if {abs($track - $x) >= [to_dbu 0.7] && ($y_to == [lindex $point 1] || abs($y_to - [lindex $point 1]) >= [to_dbu 1.1])
          && [clear_of $::met4_obstacles $x_low $y_low $x_high $y_high]
          && [clear_of $::drops [expr {$track - 2 * $::met4_step + 1}] $y_low [expr {$track + 2 * $::met4_step - 1}] $y_high]
          && [clear_of $::jogs [expr {$jog_x_low - $spacing}] [expr {$jog_y_low - $spacing}] \
                [expr {$jog_x_high + $spacing}] [expr {$jog_y_high + $spacing}]]} {
        return $track
      }
    }
  }
  return ""
}

proc take_drop {point y_to track} {
  if {$track eq ""} {
    error "no free met4 track near ([join $point {, }])"
  }
  lassign [drop_box $point $y_to $track] x_low y_low x_high y_high
  lappend ::drops [list $track $y_low [expr {$track + 1}] $y_high]
  lappend ::jogs [jog_box $point $track]
  return $track
}

# Branch tracks
# A branch runs on the met5 track nearest its pins that keeps the met5 spacing from every strap and is not
# taken by another branch over the same span.
set runs {}
proc branch_track {y x_low x_high} {
  set half_width [to_dbu 0.8]
  set spacing [to_dbu 1.6]
  set nearest [expr {int(round(double($y - $::met5_origin) / $::met5_step))}]
  for {set step 0} {$step < 16} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      set track [expr {$::met5_origin + $index * $::met5_step}]
      set y_low [expr {$track - $half_width - $spacing}]
      set y_high [expr {$track + $half_width + $spacing}]
      if {[clear_of $::met5_straps $x_low $y_low $x_high $y_high] \
          && [clear_of $::runs $x_low [expr {$track - 1}] $x_high [expr {$track + 1}]]} {
        lappend ::runs [list $x_low [expr {$track - 1}] $x_high [expr {$track + 1}]]
        return $track
      }
    }
  }
  error "no free met5 track near y $y"
}

# Plan
# The shapes of each net are planned once and drawn by draw_htree, so that they can be drawn again.
set plan [dict create]
proc segment {net layer_name x1 y1 x2 y2} {
  dict lappend ::plan $net [list segment $layer_name $x1 $y1 $x2 $y2]
}

proc via {net via_name x y} {
  dict lappend ::plan $net [list via $via_name $x $y]
}

# A pin's stack: contacts up to met3 on the pin, a met3 jog to the drop and a via up to met4
proc pin_stack {net point track} {
  lassign $point x y
  foreach via_name {L1M1_PR M1M2_PR M2M3_PR} {
    via $net $via_name $x $y
  }
  segment $net met3 $x $y $track $y
  via $net M3M4_PR $track $y
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc middle_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# An input's drop is wanted just outside the nearer edge of its cell.
proc beside_input {iterm point} {
  set x [lindex $point 0]
  return [expr {$x < [middle_x [$iterm getInst]] ? $x - [to_dbu 0.5] : $x + [to_dbu 0.5]}]
}

# Trunk
# The trunk runs up the channel from the root's output to the center buffer's input on one met4 track,
# beside the center buffer's input.
set root [$block findInst clock_htree_root]
set center [$block findInst clock_htree_center]
set root_output [output_iterm $root]
set trunk_net [$root_output getNet]
set center_input [$center findITerm A]
if {[$center_input getNet] ne $trunk_net || [llength [input_iterms $trunk_net]] != 1} {
  error "the root must drive the center buffer alone"
}
set center_point [lindex [pin_points $center_input [middle_x $center]] 0]
set root_point [lindex [pin_points $root_output [lindex $center_point 0]] 0]
set trunk_x [take_drop $center_point [lindex $root_point 1] \
  [find_drop $center_point [lindex $root_point 1] [beside_input $center_input $center_point]]]
pin_stack $trunk_net $root_point $trunk_x
segment $trunk_net met4 $trunk_x [lindex $root_point 1] $trunk_x [lindex $center_point 1]
pin_stack $trunk_net $center_point $trunk_x
puts [format "htree: trunk on met4 at x %.2f from y %.2f to %.2f" \
  [expr {double($trunk_x) / $dbu}] [expr {double([lindex $root_point 1]) / $dbu}] [expr {double([lindex $center_point 1]) / $dbu}]]

# Branches
# Each branch net runs on one met5 track from its leftmost pin to its rightmost, with a stack down to every
# pin on the way. The driver's drop sits midway between the outer loads' drops, so that the two halves of the
# branch have the same length, and its met3 jog takes up the offset of its cell.
foreach driver_name {clock_htree_center clock_htree_west clock_htree_east} {
  set driver [$block findInst $driver_name]
  set driver_output [output_iterm $driver]
  set net [$driver_output getNet]
  set points {}
  foreach iterm [input_iterms $net] {
    lappend points $iterm [lindex [pin_points $iterm [middle_x [$iterm getInst]]] 0]
  }
  set ys [lmap {iterm point} $points {lindex $point 1}]
  set xs [lmap {iterm point} $points {lindex $point 0}]
  set track [branch_track [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {[tcl::mathfunc::min {*}$xs] - [to_dbu 8]}] [expr {[tcl::mathfunc::max {*}$xs] + [to_dbu 8]}]]
  set stops {}
  foreach {iterm point} $points {
    set drop [take_drop $point $track [find_drop $point $track [beside_input $iterm $point]]]
    lappend stops [list $drop $iterm $point]
  }

  # The driver takes the drop nearest the middle over all the landings its output offers.
  set load_drops [lmap stop $stops {lindex $stop 0}]
  set middle [expr {([tcl::mathfunc::min {*}$load_drops] + [tcl::mathfunc::max {*}$load_drops]) / 2}]
  set best {}
  foreach point [pin_points $driver_output $middle] {
    set drop [find_drop $point $track $middle]
    if {$drop ne "" && ($best eq "" || abs($drop - $middle) < abs([lindex $best 0] - $middle))} {
      set best [list $drop $driver_output $point]
    }
  }
  if {$best eq ""} {
    error "no free met4 track for [$driver getName]"
  }
  take_drop [lindex $best 2] $track [lindex $best 0]
  lappend stops $best
  set stops [lsort -integer -index 0 $stops]

  foreach stop $stops {
    lassign $stop x iterm point
    pin_stack $net $point $x
    segment $net met4 $x [lindex $point 1] $x $track
    via $net M4M5_PR $x $track
  }
  segment $net met5 [lindex $stops 0 0] $track [lindex $stops end 0] $track
  puts [format "htree: %s on met5 at y %.2f from x %.2f to %.2f, %d pins" [$net getName] \
    [expr {double($track) / $dbu}] [expr {double([lindex $stops 0 0]) / $dbu}] [expr {double([lindex $stops end 0]) / $dbu}] [llength $stops]]
}

# Drawing
# Every wire segment and every via is a path of its own, as the detailed router writes its wires. The
# router's reader takes the layer after a via from the path's first layer, so a path that climbs more than
# one via, or climbs back down, reads back on the wrong layers.
proc draw_htree {} {
  dict for {net shapes} $::plan {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setWireType FIXED
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $shapes {
      switch [lindex $shape 0] {
        segment {
          lassign $shape kind layer_name x1 y1 x2 y2
          $encoder newPath [$::tech findLayer $layer_name] FIXED
          $encoder addPoint $x1 $y1
          $encoder addPoint $x2 $y2
        }
        via {
          lassign $shape kind via_name x y
          set via [$::tech findVia $via_name]
          $encoder newPath [$via getBottomLayer] FIXED
          $encoder addPoint $x $y
          $encoder addTechVia $via
        }
      }
    }
    $encoder end
    $encoder -delete
  }
}

# Every cell on the drawn nets is held where its stacks land. Each net takes a name apart from its driver's,
# so that its parasitics read back by name.
dict for {net shapes} $plan {
  foreach iterm [$net getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
  }
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
draw_htree

# Parasitics
# The global router's estimate leaves out the nets that it does not route. The H-tree's wires, the only wires
# so far, are extracted once for each corner of the session and read over every estimate.
define_process_corner -ext_model_index 0 X
set htree_parasitics {}
foreach corner [expr {[llength $session_corners] ? $session_corners : [list $session_corner]}] {
  extract_parasitics -ext_model_file [rc_rules_file $corner]
  set path $build_dir/htree.$corner_lib($corner).spef
  write_spef $path
  lappend htree_parasitics $corner $path
}

# Extraction joins the wires into connected paths, which the detailed router reads back on the wrong layers,
# so they are drawn again.
draw_htree

proc read_htree_parasitics {} {
  foreach {corner path} $::htree_parasitics {
    if {[llength $::session_corners]} {
      read_spef -corner $corner $path
    } else {
      read_spef $path
    }
  }
}
