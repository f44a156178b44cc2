# Clock nets over the slew limit, split between their buffer and a copy of it, sourced by the ECO stage's
# first round, whose split tree the second round's clock balance reads extracted, and by its last round,
# which bounds the routed slew of every clock net that the rounds between left over the threshold
#
# The tree stage splits a slow clock net by location on placement estimates (cts.tcl), but routed clock
# nets of the top's register tree came out longer than those estimates: in run top-route-8d the net of
# clkbuf_2_1_0_clock_top_branch_regs_split1 ran to two buffers 475 um north and south of it on 0.361 pF of
# wire, and its clkbuf_16, the largest clock buffer, gave 0.58 ns of slew at its own output at slow against
# the limit of 0.5 ns. The slew there comes from the driver's load, not from the wire's resistance (the
# loads read within 0.01 ns of the output), so it falls with the load.
#
# Each such net is read here on the extracted parasitics of the routed design. A copy of its buffer goes
# in beside it, on the same input net, and takes the loads on one side of it: along the axis on which the
# loads spread further, those below the buffer's coordinate stay and the rest move, or, where all lie on
# one side, the farther half moves. No load changes depth, so the subtree only comes earlier by what its
# lighter driver gains: up to 0.5 ns at ss at the SRAM clock pins in trial top-route-8f, where no balance
# followed and the skew went from 0.523 to 1.089 ns. The balance of the next round reads it on extracted
# parasitics, since placement estimates read the tree's long upper nets up to 0.6 ns early. The copy is not put at its loads'
# centre: the wire from the input net to it would load the parent net, which is slow as well on the same
# database (clknet_1_0_0_clock_top_branch_regs, 0.51 ns). Antenna diodes on the net go with their side and
# are checked again by the ECO's antenna rounds. The H-tree's cells, the top branch buffer and any buffer
# whose input net is a drawn H-tree net keep their nets.
#
# The last round has no balance after it, so a net split there brings its subtree earlier by what the
# lighter driver gains, which the sign-off timing and the clock figures then show. A clock net over the
# threshold that has no clkbuf driver or a drawn H-tree net at either side is kept and listed in the
# round's report, as is a net with a single load that its buffer does not move to (below).
#
# Inputs from the ECO stage: block, report_dir, eco_prefix, clone_pass (the number in the copies' names),
# the functional SDC in FUNC_SDC.
# Output: clone_nets, the names of every net whose pins changed, which lose their wires.

proc clone_slew_limit {} {
  set channel [open $::env(FUNC_SDC) r]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^set_max_transition (\S+) \[current_design\]$} $text]
  if {[llength $found] != 2} {
    error "$::env(FUNC_SDC) has no single design-wide max transition"
  }
  return [lindex $found 1]
}

proc clone_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The procedures above serve routed_slew.tcl as well, so this file is always sourced; the copies are made
# only where the round asks for them.
if {!$clock_clones} {
  return
}

# The copies' threshold keeps 10% of the limit, since the nets that they drive are routed again
set clone_limit [clone_slew_limit]
set clone_threshold [expr {0.9 * $clone_limit}]
set clone_nets {}
set clone_cells [dict create]
set clone_report [open $report_dir/${eco_prefix}_clock_clones.txt w]
puts $clone_report "# clock nets split between their buffer and a copy, read at slow on the extracted parasitics"
puts $clone_report "slew_limit_ns $clone_limit"
puts $clone_report "threshold_ns $clone_threshold"

sta::worst_slack_cmd max
set clone_candidates {}
set clone_found [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [input_iterms $net]
  if {![llength $loads]} {
    continue
  }
  set worst [tcl::mathfunc::max {*}[lmap iterm $loads {clone_pin_slew $iterm}]]
  if {$worst <= $clone_threshold} {
    continue
  }
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || ![string match *__clkbuf_* [[$inst getMaster] getName]] \
    || [regexp {^(clock_htree_|clock_top_branch$)} [$inst getName]]} {
    puts $clone_report [format "kept %s %.3f driven by %s" [$net getName] $worst \
      [expr {$inst eq "" ? "no cell" : "[$inst getName] ([[$inst getMaster] getName]), not a tree buffer"}]]
    continue
  }
  set master [$inst getMaster]
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    puts $clone_report [format "kept %s %.3f driver %s has no input net" [$net getName] $worst [$inst getName]]
    continue
  }
  if {([$input_net getWire] ne "NULL" && [$input_net getWireType] eq "FIXED") || ([$net getWire] ne "NULL" && [$net getWireType] eq "FIXED")} {
    puts $clone_report [format "kept %s %.3f drawn H-tree net" [$inst getName] $worst]
    continue
  }
  dict set clone_found [$inst getName] [list $inst $loads $worst]
}
# In the order of the cells, so that a round's splits do not depend on the order of the nets
foreach inst [$block getInsts] {
  if {[dict exists $clone_found [$inst getName]]} {
    lappend clone_candidates [dict get $clone_found [$inst getName]]
  }
}

# Where the buffer lies far from its loads, the long wire is on its own net, and a copy beside it would
# only share that wire. On run antenna-1's third-round database, clkbuf_4_1__f_clock_top_branch_regs
# stood 450 um north of its three loads, whose centre lay 120 um from the buffer that drives its input, and
# the net read 0.53 ns. So a buffer, or its copy, goes to the centre of the loads that it keeps or takes
# where that centre lies within clone_radius of the box of the input net's other pins, so that the input
# net's wire grows little, and where all its loads lie within clone_radius of their centre and that centre lies farther
# than clone_radius from the buffer, the buffer only moves there, with no copy. A net whose buffer moves
# loses its antenna diodes, which stood on its old wire; the round's antenna repair checks it again.
# Only the last round moves buffers (ECO_CLONE_MOVES=1). In the first round the long wire would move onto
# the input net, which no later round splits before the balance: on run antenna-1's route-stage database,
# trial clock-1 with moves in the first round left five pins of clknet_3_0_0_clock_top_branch_regs and
# its copy's net at 0.55 to 0.67 ns, where that round without moves had left one net at 0.52 ns.
set clone_moves_allowed [expr {[info exists ::env(ECO_CLONE_MOVES)] && $::env(ECO_CLONE_MOVES)}]
set clone_radius [expr {100 * [$block getDbUnitsPerMicron]}]
set clone_copies 0
set clone_moves 0

proc clone_is_diode {iterm} {
  return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

proc clone_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clone_inside {point box} {
  lassign $point x y
  lassign $box x_low y_low x_high y_high
  set margin $::clone_radius
  return [expr {$x >= $x_low - $margin && $x <= $x_high + $margin && $y >= $y_low - $margin && $y <= $y_high + $margin}]
}

# The centre of a group's gate pins, or the fallback where the group has only diodes
proc clone_centre {iterms fallback} {
  set gates [lmap iterm $iterms {expr {[clone_is_diode $iterm] ? [continue] : [concat [list $iterm] [eco_pin_location $iterm]]}}]
  if {![llength $gates]} {
    return $fallback
  }
  return [group_center $gates]
}

proc clone_move {inst location} {
  set master [$inst getMaster]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clone_drop_diodes {net} {
  set dropped 0
  foreach iterm [input_iterms $net] {
    if {[clone_is_diode $iterm]} {
      odb::dbInst_destroy [$iterm getInst]
      incr dropped
    }
  }
  return $dropped
}

foreach candidate $clone_candidates {
  lassign $candidate inst loads worst
  set master [$inst getMaster]
  set net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  lassign [center_of $inst] x0 y0
  set own_input [$inst findITerm A]
  set parent [lmap iterm [$input_net getITerms] {expr {[$iterm getId] == [$own_input getId] ? [continue] : [eco_pin_location $iterm]}}]
  set parent_box [list [tcl::mathfunc::min {*}[lmap point $parent {lindex $point 0}]] \
    [tcl::mathfunc::min {*}[lmap point $parent {lindex $point 1}]] \
    [tcl::mathfunc::max {*}[lmap point $parent {lindex $point 0}]] \
    [tcl::mathfunc::max {*}[lmap point $parent {lindex $point 1}]]]
  set located [lmap iterm $loads {concat [list $iterm] [eco_pin_location $iterm]}]
  set gates [lmap item $located {expr {[clone_is_diode [lindex $item 0]] ? [continue] : $item}}]

  # One cluster far from its buffer: the buffer moves
  set centre [group_center $gates]
  set spread [tcl::mathfunc::max {*}[lmap item $gates {clone_distance [lrange $item 1 2] $centre}]]
  if {$clone_moves_allowed && $spread <= $clone_radius && [clone_distance [list $x0 $y0] $centre] > $clone_radius && [clone_inside $centre $parent_box]} {
    set dropped [clone_drop_diodes $net]
    clone_move $inst $centre
    dict set clone_cells [$inst getName] 1
    incr clone_moves
    foreach changed [list $net $input_net] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    lappend clone_nets [$net getName] [$input_net getName]
    puts $clone_report [format "moved %s %s %.3f ns, %d loads, %.1f um to their centre, %d diodes taken off" [$inst getName] \
      [$master getName] $worst [llength $gates] [expr {double([clone_distance [list $x0 $y0] $centre]) / [$block getDbUnitsPerMicron]}] $dropped]
    continue
  }

  if {[llength $gates] < 2} {
    puts $clone_report [format "kept %s %.3f a single load that its buffer does not move to" [$net getName] $worst]
    continue
  }
  set xs [lmap item $located {lindex $item 1}]
  set ys [lmap item $located {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set origin [expr {$axis == 1 ? $x0 : $y0}]
  set below [lmap item $located {expr {[lindex $item $axis] < $origin ? [lindex $item 0] : [continue]}}]
  set above [lmap item $located {expr {[lindex $item $axis] >= $origin ? [lindex $item 0] : [continue]}}]
  set count_below [llength [lmap iterm $below {expr {[clone_is_diode $iterm] ? [continue] : $iterm}}]]
  set count_above [llength [lmap iterm $above {expr {[clone_is_diode $iterm] ? [continue] : $iterm}}]]
  if {$count_below == 0 || $count_above == 0} {
    # All on one side: the farther half moves
    set sorted [lsort -real -index 1 [lmap item $located {list [lindex $item 0] [expr {abs([lindex $item $axis] - $origin)}]}]]
    set half [expr {[llength $sorted] / 2}]
    set below [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set above [lmap item [lrange $sorted $half end] {lindex $item 0}]
  }
  set kept_centre [clone_centre $below [list $x0 $y0]]
  set moved_centre [clone_centre $above [list $x0 $y0]]
  set move_original [expr {$clone_moves_allowed && [clone_distance [list $x0 $y0] $kept_centre] > $clone_radius && [clone_inside $kept_centre $parent_box]}]
  set copy_at_centre [expr {$clone_moves_allowed && [clone_distance [list $x0 $y0] $moved_centre] > $clone_radius && [clone_inside $moved_centre $parent_box]}]
  set name "[$inst getName]_split$clone_pass"
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "$name exists already"
  }
  set clone [add_clock_cell [$master getName] $name [expr {$copy_at_centre ? $moved_centre : [list $x0 $y0]}] $input_net A X $above]
  dict set clone_cells $name 1
  incr clone_copies
  # The new net takes the copy's name, which a parasitics file cannot tell from the instance: the reader
  # took an inner node of such a net for a pin of the copy. It is renamed as names.tcl does.
  set clone_net [[$clone findITerm X] getNet]
  if {[$block findNet ${name}_net] ne "NULL" || ![$clone_net rename ${name}_net]} {
    error "net $name cannot be renamed to ${name}_net"
  }
  set dropped 0
  if {$copy_at_centre} {
    incr dropped [clone_drop_diodes $clone_net]
  }
  if {$move_original} {
    incr dropped [clone_drop_diodes $net]
    clone_move $inst $kept_centre
    dict set clone_cells [$inst getName] 1
    incr clone_moves
  }
  foreach changed [list $net $input_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  lappend clone_nets [$net getName] [$input_net getName] ${name}_net
  puts $clone_report [format "split %s %s %.3f ns, %d loads kept%s, %d moved to %s%s, axis %s, %d diodes taken off" [$inst getName] \
    [$master getName] $worst [llength $below] [expr {$move_original ? " at their centre" : ""}] [llength $above] $name \
    [expr {$copy_at_centre ? " at their centre" : " beside it"}] [expr {$axis == 1 ? "x" : "y"}] $dropped]
}
set clone_nets [lsort -unique $clone_nets]
puts $clone_report "copies $clone_copies"
puts $clone_report "buffers_moved $clone_moves"
puts $clone_report "nets_changed [llength $clone_nets]"
close $clone_report
puts "clones: $clone_copies clock buffers copied, $clone_moves moved, [llength $clone_nets] clock nets to route again"

# The copies are legalized here with every other cell held, as the balance does with its stages, and the
# ECO stage holds them from now on.
if {[dict size $clone_cells]} {
  set clone_statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $clone_cells [$inst getName]]} {
      dict set clone_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $clone_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach name [dict keys $clone_cells] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
