# Slew misses that only the routed wire shows, sourced by the ECO stage's second round ahead of its repair
#
# repair_design estimates every net that it changes from placement, and on run top-route-8d's database it
# left three signal pins over the 0.5 ns slew limit at ss after each ECO round, though it counted them
# among its misses (a trial on the result of trial top-route-8f: 106 misses found with its margin, these
# three left).
# Their nets are routed well over their pins' box: the net of _15990_ (an o22ai_4, the largest of its
# kind) spans 53 um between its pins and carries 0.038 pF of wire, and the net of place23171 (a buf_12)
# carries 0.189 pF to a single SRAM data pin. On an estimate such a net has no miss left to repair.
#
# Here each signal net with a load pin over 95% of the limit at ss, read on the extracted parasitics,
# gets one buf_8. Where the loads more than 150 um from the driver lie within 50 um of their own centre,
# the buffer takes them over halfway between the driver and that centre, so that the long wire is cut in
# two, and the nearer loads stay on the driver. Otherwise, and where every load is within 150 um, it takes
# over every load beside the driver, so that the driver sees only the buffer's input. Nets that the repair session holds, clock nets
# and nets without a driving cell keep their pins. The repair that follows reads the changed nets on
# estimates, as it reads every net that it changes itself.
#
# In run release-2 the rule was one of counts: halfway where the net had one load, beside the driver
# otherwise. The nets that the second round's buffer eco_final_slew_19 and the route stage's buffer
# wire26318 drove each had one gate and its antenna diodes, 490 to 640 um from the driver; the third round
# gave each a buffer beside its driver, which left the same wire on a buffer no stronger than the driver,
# and the first of them missed the limit by 0.92 ns at the end of the stage.

# Inputs from the ECO stage: block, report_dir, eco_prefix, detour_slews and detour_driver_slews (the
# worst load slew and the driver's slew of each detoured signal net, read before its wire went), the functional SDC in FUNC_SDC (through
# clone_slew_limit in clock_clone.tcl), eco_pin_location. Output: slew_nets, the names of every net whose pins changed.

set slew_master sky130_fd_sc_hd__buf_8
set slew_limit [clone_slew_limit]
# 95% of the limit: at 90% the first attempt of run top-route-8h picked 118 nets, against 5 over the limit
# on the same kind of database, and each buffer costs its paths a stage of delay.
set slew_threshold [expr {0.95 * $slew_limit}]
set slew_nets {}
set slew_index 0
set slew_report [open $report_dir/${eco_prefix}_routed_slew.txt w]
puts $slew_report "# signal nets buffered for slew at ss on their extracted parasitics"
puts $slew_report "slew_limit_ns $slew_limit"
puts $slew_report "threshold_ns $slew_threshold"

# The two distances come from the nets of run release-2 and were not tuned on any run: the loads that it
# left over the limit lay 430 to 640 um from their drivers, each with its diodes within 10 um, and the five
# loads of the inverter that drives _11851_, a net slow for its weak driver, lie within 55 um of it.
set slew_far [expr {150 * [$block getDbUnitsPerMicron]}]
set slew_radius [expr {50 * [$block getDbUnitsPerMicron]}]

sta::worst_slack_cmd max
set slew_candidates {}
foreach net [$block getNets] {
  set detoured [dict exists $detour_slews [$net getName]]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || ([$net getWire] eq "NULL" && !$detoured)} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  if {$detoured} {
    set worst [dict get $detour_slews [$net getName]]
  } else {
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [clone_pin_slew $iterm])}]
    }
  }
  if {$worst <= $slew_threshold} {
    continue
  }
  set clock 0
  foreach iterm [concat [list $driver] $loads] {
    if {[sta::is_clock [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
      set clock 1
    }
  }
  if {$clock} {
    puts $slew_report [format "kept %s %.3f clock network" [$net getName] $worst]
    continue
  }
  if {$detoured} {
    set driver_slew [dict get $detour_driver_slews [$net getName]]
  } else {
    set driver_slew [clone_pin_slew $driver]
  }
  lappend slew_candidates [list $net $driver $loads $worst $driver_slew slew]
}

# Antenna splits, in the last round (ECO_ANTENNA_SPLIT names the previous round's check_antennas report).
# A gate pin that still breaks an antenna rule after the previous round's diodes gets a buf_8 beside it,
# which takes that pin alone, so that the long wire ends on the buffer's input, whose gate area is 0.7425
# um2 in the cell library against 0.159 for a scan flop's SCD, and the pin keeps only a short stub. In
# run release-2b the scan net data0[31] ran 129 um on met1 into the SCD pin of
# u_trigger.u_sequencer.data1[23]_reg (side-area ratio 592.86 against 400), and the six diodes that the
# second and third rounds put beside that pin left the ratio as it was: the router joined them to the net
# through met2. A trial of a buffer halfway from the driver, on that run's third-round result, left 547.78
# on the pin, since the half next to the pin ran as far on met1.
set split_pins {}
if {[info exists ::env(ECO_ANTENNA_SPLIT)] && $::env(ECO_ANTENNA_SPLIT) ne ""} {
  set split_pins [violated_antenna_pins $::env(ECO_ANTENNA_SPLIT)]
}
set candidate_nets [dict create]
foreach candidate $slew_candidates {
  dict set candidate_nets [[lindex $candidate 0] getName] 1
}
foreach item $split_pins {
  lassign $item net_name inst_name mterm_name
  set net [find_by_escaped_name Net $net_name]
  set inst [find_by_escaped_name Inst $inst_name]
  set iterm [$inst findITerm [string map {\\ {}} $mterm_name]]
  if {$iterm eq "NULL"} {
    error "antenna report names pin $inst_name/$mterm_name, which is not in the design"
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || [dict exists $candidate_nets [$net getName]] || [$net isDoNotTouch]} {
    error "antenna split: net [$net getName] has no driving cell, is held, or is buffered for slew already"
  }
  dict set candidate_nets [$net getName] 1
  lappend slew_candidates [list $net $driver [list $iterm] 0.0 0.0 antenna]
}

# Driver rule, in the last round (ECO_SLEW_DRIVER=1): where the worst load's slew is within 20% of the
# driver's own output slew, the wire adds little and the driver is too weak for its load, so a buf_16
# goes beside the driver whatever the distances. In run release-2b the third round put buffer
# eco_hold_slew_4 halfway along the 290 um from a buf_4 (place24040) to its one load in the crowded middle
# of band A; both halves came back routed at 604 and 717 um, and the buf_4 itself read 0.66 ns at its
# output. A buffer halfway along the remaining half would meet the same crowding. A buf_8 beside the
# buf_4, in a trial on that run's third-round result, read 0.51 ns at its own output, on 839 um of wire
# routed again for 157 um between its pins.
set slew_driver_rule [expr {[info exists ::env(ECO_SLEW_DRIVER)] && $::env(ECO_SLEW_DRIVER)}]

# Halfway along the way that the router takes round an SRAM or partition. Where the straight halfway
# point falls inside one, the way is the shortest of the paths of up to three legs that pass 5 um outside
# its edges without entering it (more than 5 um deep), and the point is taken halfway along that path; a
# buffer legalized from inside the block would land at its nearest edge, which can lie beside one end of
# the net.
set slew_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slew_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A leg enters a block where it crosses the block's box shrunk by the margin, so that a pin on the block's
# edge, whose shapes lie inside its box, can end a leg.
proc slew_leg_enters {a b box margin} {
  lassign $a xa ya
  lassign $b xb yb
  lassign $box x1 y1 x2 y2
  return [expr {max($xa, $xb) > $x1 + $margin && min($xa, $xb) < $x2 - $margin
    && max($ya, $yb) > $y1 + $margin && min($ya, $yb) < $y2 - $margin}]
}

proc slew_halfway {x0 y0 x1 y1} {
  set mx [expr {round(($x0 + $x1) / 2.0)}]
  set my [expr {round(($y0 + $y1) / 2.0)}]
  set inside ""
  foreach box $::slew_blocks {
    lassign $box bx1 by1 bx2 by2
    if {$mx > $bx1 && $mx < $bx2 && $my > $by1 && $my < $by2} {
      set inside $box
    }
  }
  if {$inside eq ""} {
    return [list $mx $my straight]
  }
  lassign $inside bx1 by1 bx2 by2
  set margin [expr {5 * [$::block getDbUnitsPerMicron]}]
  set paths [list \
    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  foreach x [list [expr {$bx1 - $margin}] [expr {$bx2 + $margin}]] {
    lappend paths [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
  }
  foreach y [list [expr {$by1 - $margin}] [expr {$by2 + $margin}]] {
    lappend paths [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
  }
  set best ""
  set best_length 0
  foreach path $paths {
    set length 0
    set enters 0
    for {set i 1} {$i < [llength $path]} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set enters [expr {$enters || [slew_leg_enters $a $b $inside $margin]}]
      set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    if {!$enters && ($best eq "" || $length < $best_length)} {
      set best $path
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no path round the block at [join $inside { }] from $x0 $y0 to $x1 $y1"
  }
  set left [expr {$best_length / 2.0}]
  for {set i 1} {$i < [llength $best]} {incr i} {
    lassign [lindex $best [expr {$i - 1}]] xa ya
    lassign [lindex $best $i] xb yb
    set leg [expr {abs($xa - $xb) + abs($ya - $yb)}]
    if {$leg >= $left} {
      set f [expr {$leg > 0 ? $left / $leg : 0.0}]
      return [list [expr {round($xa + $f * ($xb - $xa))}] [expr {round($ya + $f * ($yb - $ya))}] round]
    }
    set left [expr {$left - $leg}]
  }
  lassign [lindex $best end] xb yb
  return [list $xb $yb round]
}

foreach candidate $slew_candidates {
  lassign $candidate net driver loads worst driver_slew reason
  set driver_name [[$driver getInst] getName]
  lassign [eco_pin_location $driver] x0 y0
  set near {}
  set far {}
  foreach iterm $loads {
    lassign [eco_pin_location $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) <= $slew_far} {
      lappend near $iterm
    } else {
      lappend far [list $iterm $x $y]
    }
  }
  set cluster 0
  if {[llength $far]} {
    set cx [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far])}]
    set cluster 1
    foreach item $far {
      if {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy) > $slew_radius} {
        set cluster 0
      }
    }
  }
  set master_name $slew_master
  if {$slew_driver_rule && $reason eq "slew" && $worst < 1.2 * $driver_slew} {
    set cluster 0
    set master_name sky130_fd_sc_hd__buf_16
  }
  if {$reason eq "antenna"} {
    set where [eco_pin_location [lindex $loads 0]]
    set placement beside_pin
    set moved $loads
  } elseif {$cluster} {
    lassign [slew_halfway $x0 $y0 $cx $cy] hx hy way
    set where [list $hx $hy]
    set placement [expr {$way eq "straight" ? "halfway" : "halfway_round_block"}]
    set moved [lmap item $far {lindex $item 0}]
  } else {
    set where [list $x0 $y0]
    set placement beside
    set moved $loads
  }
  # The buffer is made in the database, as the clock scripts make theirs: insert_buffer, a repair
  # command, left the parasitics that the stage reads next inconsistent (EST-0104).
  # One driver can drive several such nets (a partition's outputs), so the buffers are numbered.
  set name "${eco_prefix}_slew_[incr slew_index]"
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "$name exists already"
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[lindex $where 0] - [$master getWidth] / 2}] [expr {[lindex $where 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType SIGNAL
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend slew_nets [$net getName] [$new_net getName]
  puts $slew_report [format "buffered %s for %s, %.3f ns, driver %.3f ns, %d loads, %d moved, %s %s %s %s" \
    [$net getName] $reason $worst $driver_slew [llength $loads] [llength $moved] [$inst getName] $master_name \
    $placement $driver_name]
}
puts $slew_report "buffers [llength $slew_candidates]"
close $slew_report
puts "routed slew: [llength $slew_candidates] signal nets buffered"

# The buffers are legalized here with every other cell held, since the clock steps that follow legalize
# their own cells with every other cell held, and a buffer left overlapping stops their placement check
# (DPL-0033, in the first attempt of run top-route-8h). The stage's own legalization may still move them.
if {[llength $slew_candidates]} {
  set slew_statuses [dict create]
  foreach inst [$block getInsts] {
    if {![string match "${eco_prefix}_slew_*" [$inst getName]]} {
      dict set slew_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $slew_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
