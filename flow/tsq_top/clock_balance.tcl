# Clock balance on the routed top, sourced by the ECO stage ahead of its repair
#
# The tree stage balances the top's leaves and clock gates against the partitions on placement estimates.
# The global router then takes some of the tree's nets, which may use met3 to met5 only, far around the
# crowded top of band A: in run top-route-7 one level-4 net with 477 um between its pins was routed over
# 2,436 um, down a channel between two partitions and along the die's south edge. Taken on through the ECO
# and finish stages (trial top-route-7e), the top's registers came out between 4.660 and 5.654 ns at slow,
# and the skew over the sample domain at 0.993 ns against 0.7.
#
# Here each balance unit (a leaf of the top's tree, an SRAM's read buffer or a clock gate) is read on the
# extracted parasitics of the routed design and moved toward one common arrival by whole clkbuf_8 stages
# of about 0.2 ns: stages go in ahead of an early unit, and padding stages that the tree stage put ahead of
# a late unit come out again, each worth its own measured delay. A unit without padding left cannot come
# earlier. The common arrival is the one that leaves the least spread over the top's registers, the SRAM
# clock pins and the partitions' registers, whose arrivals the taps and the partition's clock report give.
# Every net whose pins change loses its wire and is routed again with the ECO's other changes.
#
# One scale: the clock figures and the partition's clock report take each arrival midway between early
# and late, which the SDC's derates of 0.95 and 1.05 put at the nominal delay. The repair session reads
# late arrivals, so each one is divided by the late derate. Run top-route-8 compared late arrivals of the
# top's units (about 5.1 ns, so 0.25 ns over nominal) with a partition side that was late only up to the
# taps: its units came out 0.25 ns earlier than predicted at every stage count, and the skew at 0.733 ns
# against a predicted 0.473.
#
# Detoured clock nets (detours.py) keep their routed wires in a round that balances, and the units below
# them are read on extracted parasitics: the router takes such nets round again, and read on an estimate
# in run top-route-8h, two leaves below one of them were read 0.46 ns early and given two stages each.
#
# Inputs from the ECO stage: block, tap cells found here, the partition's clock report in event_view_dir.

set balance_stage 0.2
set balance_pad_master sky130_fd_sc_hd__clkbuf_8

# The late derate of the functional SDC, on cells and nets alike
proc balance_late_derate {} {
  set channel [open $::env(FUNC_SDC) r]
  set text [read $channel]
  close $channel
  set derates {}
  foreach kind {cell_delay net_delay} {
    set found [regexp -all -inline -line "^set_timing_derate -late (\\S+) -$kind\$" $text]
    if {[llength $found] != 2} {
      error "$::env(FUNC_SDC) has no single late derate on -$kind"
    }
    lappend derates [lindex $found 1]
  }
  if {[lindex $derates 0] != [lindex $derates 1]} {
    error "late derates differ on cells and nets: $derates"
  }
  return [lindex $derates 0]
}
set balance_derate [balance_late_derate]

# Arrival of the rising clock at a pin, late, taken back to nominal
proc balance_pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $name"
  }
  return [expr {[sta::time_sta_ui [$path arrival]] / $::balance_derate}]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_figure {path key} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
    error "$path has no $key"
  }
  return $value
}

# Clock pins of the registers and SRAMs behind a net, through the clock buffers below it
proc balance_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      lappend sinks "[$inst getName]/CLK"
    } elseif {$master eq $::sram_master} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match *__clkbuf_* $master]} {
      lappend sinks {*}[balance_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $sinks
}

# Units: the cell, its clock input pin and the sinks behind it
proc balance_units {} {
  set units {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_leaf_.*clock_top_branch_regs(_split\d+)*|clock_read_\d+)$} $name]} {
      set input A
      set output X
    } elseif {[is_clock_gate $inst]} {
      set input CLK
      set output GCLK
    } else {
      continue
    }
    set sinks [balance_sinks [[$inst findITerm $output] getNet]]
    if {[llength $sinks]} {
      lappend units [list $inst $input $sinks]
    }
  }
  return $units
}

# The padding stage that drives a pin of the unit or of one of its stages, if the tree stage or this step
# put one there. A stage's name is the unit's with _pad<pass>_<index>, or _pad<index> at a tap.
proc balance_pad_ahead {unit inst input} {
  set net [[$inst findITerm $input] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set prefix "[$unit getName]_pad"
      if {[string first $prefix [$driver getName]] == 0
          && [regexp {^\d+(_\d+)?$} [string range [$driver getName] [string length $prefix] end]]} {
        return $driver
      }
    }
  }
  return ""
}

proc balance_pad_count {inst input} {
  set count 0
  set pin [$inst findITerm $input]
  while {1} {
    set pad [balance_pad_ahead $inst [$pin getInst] [[$pin getMTerm] getName]]
    if {$pad eq ""} {
      return $count
    }
    incr count
    set pin [$pad findITerm A]
  }
}

# What taking out the first 1, 2, ... padding stages ahead of a unit's input would move its arrival by:
# the sum of those stages' own delays, input to output. The wire from each stage to the next stays, now
# driven from further up, so it is not counted. A stage slower than 0.25 ns drives a long wire, which
# would then load the driver further up and its other branches too, so no stage from there on comes out:
# in run top-route-8b, where such stages came out, their units arrived 0.17 to 0.30 ns later than
# predicted. The stages that the tree stage put in need not be clkbuf_8.
proc balance_removal_shifts {inst input} {
  set shifts {}
  set shift 0.0
  set pin [$inst findITerm $input]
  while {1} {
    set pad [balance_pad_ahead $inst [$pin getInst] [[$pin getMTerm] getName]]
    if {$pad eq ""} {
      return $shifts
    }
    set delay [expr {[balance_pin_arrival "[$pad getName]/X"] - [balance_pin_arrival "[$pad getName]/A"]}]
    if {$delay > 1.25 * $::balance_stage} {
      return $shifts
    }
    set shift [expr {$shift - $delay}]
    lappend shifts $shift
    set pin [$pad findITerm A]
  }
}

proc balance_destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::balance_nets [$net getName] 1
}

# One padding stage out: the unit's input joins the stage's input net. Antenna diodes on the stage's
# output net go with it; the ECO's antenna rounds check the merged net again.
proc balance_remove_pad {inst input} {
  set pad [balance_pad_ahead $inst $inst $input]
  set pin [$inst findITerm $input]
  set inner [$pin getNet]
  set outer [[$pad findITerm A] getNet]
  foreach iterm [$inner getITerms] {
    set other [$iterm getInst]
    if {$other eq $pad || $iterm eq $pin} {
      continue
    }
    if {![string match *__diode_* [[$other getMaster] getName]]} {
      error "[$inner getName] drives [$other getName] besides [$inst getName]"
    }
    odb::dbInst_destroy $other
    incr ::balance_diodes_removed
  }
  if {[$inner getWire] ne "NULL"} {
    odb::dbWire_destroy [$inner getWire]
  }
  $pin disconnect
  odb::dbInst_destroy $pad
  dict unset ::balance_nets [$inner getName]
  odb::dbNet_destroy $inner
  $pin connect $outer
  balance_destroy_wire $outer
}

# One padding stage in, straight ahead of a cell's input, beside the cell; the ECO's legalization places
# it. Its output net takes its name.
proc balance_add_pad {inst input master name} {
  set pin [$inst findITerm $input]
  set net [$pin getNet]
  add_clock_cell $master $name [center_of $inst] $net A X [list $pin]
  balance_destroy_wire $net
  lappend ::balance_new_nets $name
  dict set ::balance_pad_names $name 1
  return $name
}

# Measurement
# The H-tree's drawn wires carry its extracted parasitics. A net of it without a wire would be estimated
# from placement instead, which moved the taps against the top's branch by about 0.2 ns on the route of
# top-route-7, so the balance is then left out and says so.
set balance_nets [dict create]
set balance_new_nets {}
set balance_pad_names [dict create]
set balance_diodes_removed 0
set balance_tap_stages 0
set balance_added 0
set balance_removed 0
set predicted ""
set balance_skipped ""
foreach driver_name {clock_htree_root clock_htree_center clock_htree_west clock_htree_east} {
  set net [[[$block findInst $driver_name] findITerm X] getNet]
  if {[$net getWire] eq "NULL"} {
    set balance_skipped "[$net getName] has no wire"
  }
}
if {!$::eco_balance} {
  set balance_skipped "left out in this round"
}
if {$balance_skipped ne ""} {
  puts "balance: left out, $balance_skipped"
  set channel [open $report_dir/${eco_prefix}_clock_balance.txt w]
  puts $channel "skipped $balance_skipped"
  close $channel
  return
}
# Arrivals are read from the last timing search, which the parasitics read since then leave out of date.
sta::worst_slack_cmd max
set balance_event_report $event_view_dir/tsq_event_clock_$corner_lib(slow).txt
set balance_taps [lmap inst [$block getInsts] {expr {[regexp {^clock_htree_tap\d$} [$inst getName]] ? $inst : [continue]}}]
if {[llength $balance_taps] != 4} {
  error "expected four H-tree taps, found [llength $balance_taps]"
}
set tap_arrivals [lmap tap $balance_taps {balance_pin_arrival "[$tap getName]/X"}]
set event_low [expr {[tcl::mathfunc::min {*}$tap_arrivals] + [balance_figure $balance_event_report latency_min_ns]}]
set event_high [expr {[tcl::mathfunc::max {*}$tap_arrivals] + [balance_figure $balance_event_report latency_max_ns]}]

set units {}
foreach unit [balance_units] {
  lassign $unit inst input sinks
  set arrivals [lmap sink $sinks {balance_pin_arrival $sink}]
  lappend units [list $inst $input $arrivals [balance_removal_shifts $inst $input]]
}

# The tap stages copy the padding ahead of each tap, so each moves the partitions' side by that padding's
# own delay, the mean over the four taps.
set balance_tap_stage [balance_mean [lmap tap $balance_taps {
  set pad [balance_pad_ahead $tap $tap A]
  if {$pad eq ""} {
    error "[$tap getName] has no padding stage to copy"
  }
  expr {[balance_pin_arrival "[$pad getName]/X"] - [balance_pin_arrival "[$pad getName]/A"]}
}]]

# Stages for one unit toward a target, as {count shift}: a positive count of stages in, or a negative count
# of padding stages out, whichever comes nearest the target.
proc balance_choice {target arrivals removals} {
  set mean [balance_mean $arrivals]
  set count [expr {max(0, int(round(($target - $mean) / $::balance_stage)))}]
  set best [list $count [expr {$count * $::balance_stage}]]
  set index 0
  foreach shift $removals {
    incr index
    if {abs($mean + $shift - $target) < abs($mean + [lindex $best 1] - $target)} {
      set best [list -$index $shift]
    }
  }
  return $best
}
proc balance_stages {target arrivals removals} {
  return [lindex [balance_choice $target $arrivals $removals] 0]
}
proc balance_spread {target taps units} {
  set low [expr {$::event_low + $taps * $::balance_tap_stage}]
  set high [expr {$::event_high + $taps * $::balance_tap_stage}]
  foreach unit $units {
    lassign $unit inst input arrivals removals
    set shift [lindex [balance_choice $target $arrivals $removals] 1]
    set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals] + $shift)}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals] + $shift)}]
  }
  return [list [expr {$high - $low}] $low $high]
}
set all_arrivals [list $event_low $event_high]
foreach unit $units {
  lappend all_arrivals {*}[lindex $unit 2]
}
set before [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]

# The common arrival and the taps
# Units that have no padding left to lose can stay late, as the eight leaves below one net that the
# global router took around the top of band A did on the route of top-route-8 (0.5 ns after the
# partitions' latest registers). The four taps can then take further stages of their own, all four alike,
# which moves the partitions' side later by a stage each. For 0 to 3 such stages, the common arrival is
# searched in steps of 5 ps from 0.3 ns before the partitions' earliest registers to 0.3 ns after their
# latest, moved with the taps. Each stage moves wires, so a choice costs its spread plus 1 ps for each
# stage that goes in or out, and the cheapest is taken. No choice may take an arrival past the
# specification's 6.0 ns of insertion delay.
proc balance_changes {target taps units} {
  set changes [expr {4 * $taps}]
  foreach unit $units {
    lassign $unit inst input arrivals removals
    incr changes [expr {abs([balance_stages $target $arrivals $removals])}]
  }
  return $changes
}
set insertion_limit_ns 6.0
set balance_target ""
set balance_cost ""
for {set taps 0} {$taps <= 3} {incr taps} {
  set shift [expr {$taps * $balance_tap_stage}]
  for {set target [expr {$event_low + $shift - 0.3}]} {$target <= $event_high + $shift + 0.3} {set target [expr {$target + 0.005}]} {
    lassign [balance_spread $target $taps $units] spread low high
    if {$high > $insertion_limit_ns} {
      continue
    }
    set cost [expr {$spread + 0.001 * [balance_changes $target $taps $units]}]
    if {$balance_cost eq "" || $cost < $balance_cost} {
      set balance_cost $cost
      set balance_target $target
      set balance_tap_stages $taps
    }
  }
}
if {$balance_target eq ""} {
  error "no common arrival keeps the clock within $insertion_limit_ns ns"
}
lassign [balance_spread $balance_target $balance_tap_stages $units] predicted predicted_low predicted_high
puts [format "balance: %d units, partitions' registers %.3f to %.3f ns, spread %.3f ns as routed" \
  [llength $units] $event_low $event_high $before]
puts [format "balance: %d stages at each tap, common arrival %.3f ns, predicted spread %.3f ns (%.3f to %.3f ns)" \
  $balance_tap_stages $balance_target $predicted $predicted_low $predicted_high]

# Changes
set balance_report [open $report_dir/${eco_prefix}_clock_balance.txt w]
puts $balance_report "# clock balance of the ECO stage at slow, on the extracted parasitics of the routed design,"
puts $balance_report "# nominal arrivals (late over the late derate)"
puts $balance_report "late_derate $balance_derate"
puts $balance_report [format "tap_stage_ns %.3f" $balance_tap_stage]
puts $balance_report [format "partition_registers_ns %.3f %.3f" $event_low $event_high]
puts $balance_report [format "spread_as_routed_ns %.3f" $before]
puts $balance_report "tap_stages $balance_tap_stages"
puts $balance_report [format "common_arrival_ns %.3f" $balance_target]
puts $balance_report [format "predicted_spread_ns %.3f" $predicted]
foreach unit $units {
  lassign $unit inst input arrivals removals
  lassign [balance_choice $balance_target $arrivals $removals] stages shift
  puts $balance_report [format "unit %s mean %.3f range %.3f %.3f pads %d stages %+d shift %+.3f" [$inst getName] \
    [balance_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [llength $removals] $stages $shift]
  for {set index 0} {$index < abs($stages)} {incr index} {
    if {$stages > 0} {
      balance_add_pad $inst $input $balance_pad_master "[$inst getName]_pad${balance_pass}_$index"
      incr balance_added
    } else {
      balance_remove_pad $inst $input
      incr balance_removed
    }
  }
}
# Tap stages: the master of the padding that the tree stage put ahead of each tap, named on from it
foreach tap $balance_taps {
  set pads [balance_pad_count $tap A]
  set master [[[balance_pad_ahead $tap $tap A] getMaster] getName]
  for {set index 0} {$index < $balance_tap_stages} {incr index} {
    balance_add_pad $tap A $master "[$tap getName]_pad[expr {$pads + $index}]"
    incr balance_added
  }
}
puts $balance_report "stages_added $balance_added"
puts $balance_report "stages_removed $balance_removed"
puts $balance_report "diodes_removed $balance_diodes_removed"
puts $balance_report "nets_changed [dict size $balance_nets]"
close $balance_report
puts "balance: $balance_added stages added, $balance_removed removed with $balance_diodes_removed diodes, [dict size $balance_nets] clock nets to route again"

# Legalization of the new stages
# The new stages are legalized here, with every other cell held where it is, so that the estimate that
# follows sees them where they will be routed, and the ECO stage holds them from now on. The incremental
# global route routes again only the nets that change after its start, so the ECO stage starts it ahead
# of this step: in run top-route-8's second attempt, which started it after this step, all 184 new
# stages' output nets were left unrouted, and in its first, which also legalized the stages only later,
# the 25 whose stages that legalization did not move.
if {$balance_added} {
  set balance_statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $balance_pad_names [$inst getName]]} {
      dict set balance_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $balance_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach name [dict keys $balance_pad_names] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
