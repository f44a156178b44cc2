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

# Inputs from the ECO stage: block, report_dir, eco_prefix, the functional SDC in FUNC_SDC (through
# clone_slew_limit in clock_clone.tcl). Output: slew_nets, the names of every net whose pins changed.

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
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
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
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [clone_pin_slew $iterm])}]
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
  lappend slew_candidates [list $net $driver $loads $worst]
}

foreach candidate $slew_candidates {
  lassign $candidate net driver loads worst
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
  if {$cluster} {
    set where [list [expr {round(($x0 + $cx) / 2)}] [expr {round(($y0 + $cy) / 2)}]]
    set placement halfway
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
  set master [[ord::get_db] findMaster $slew_master]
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
  puts $slew_report [format "buffered %s %.3f ns, %d loads, %d moved, %s %s %s" [$net getName] $worst \
    [llength $loads] [llength $moved] [$inst getName] $placement $driver_name]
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
