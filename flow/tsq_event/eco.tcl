# ECO on the routed event partition: clock leaves over the slew limit and the last setup misses
source flow/common/session.tcl
source flow/common/fanout.tcl
source flow/common/clock.tcl

start_repair_session
load_checkpoint 5_1_named
foreach corner {slow fast} {
  read_spef -corner $corner [spef_file 5_1_named $corner]
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach {layer adjustment} {met1 0.3 met2 0.2 met3 0.1 met4 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Clock leaves
# Sign-off limits the clock slew to 150 ps at typical. On this partition a register pin's slew at slow is
# about 1.57 times its slew at typical, so a leaf whose sinks see more than 0.21 ns at slow is split in two
# by location. The second leaf goes right beside the first, so that the parent net, which may be a weak
# delay cell, gains a pin but no wire. On run event-route-3 that is one leaf of eight input flops spread
# along the south edge (154 ps at typical).
proc slow_slew {pin_name} {
  return [get_property [get_pins $pin_name] slew_max]
}

set split 0
foreach leaf [$block getInsts] {
  if {![string match clock_leaf_* [$leaf getName]]} {
    continue
  }
  set net [[$leaf findITerm X] getNet]
  set sinks [input_iterms $net]
  set worst [tcl::mathfunc::max 0 {*}[lmap iterm $sinks {slow_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
  if {$worst <= 0.21 || [llength $sinks] < 2} {
    continue
  }
  set halves [split_by_location [located $sinks] [expr {([llength $sinks] + 1) / 2}]]
  set second [lindex $halves 1]
  set box [$leaf getBBox]
  add_clock_cell [[$leaf getMaster] getName] "[$leaf getName]_half" [list [expr {[$box xMax] + [$box getDX] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$leaf findITerm A] getNet] A X [lmap item $second {lindex $item 0}]
  puts [format "eco: %s split, %d sinks, %.3f ns at slow" [$leaf getName] [llength $sinks] $worst]
  incr split
}

# Setup
# Our extraction reads about 0.12 ns more slack than sign-off's on the reset's way into the clock gates,
# so repair aims 0.2 ns above zero. Delay cells serve hold repair only.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05

# Legalization
# Cells that kept their master and place are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "eco: $split leaves split, [llength $changed] cells new, resized or moved"

# Routing of the nets that changed
# A resized or moved cell can take the access points of its neighbours' pins, and the detailed router
# then stopped on a pin without one (DRT-1231), so the neighbours' nets are routed again as well.
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin
        && [$other_box yMax] >= [$box yMin] - $margin && [$other_box yMin] <= [$box yMax] + $margin} {
      lappend neighbours $other
    }
  }
}
set touched [dict create]
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Input pin diodes
# A buffer that repair puts at an input port takes every load of the port's net, the pin's diode too,
# which then protects only the buffer's side: in the second partition build of run antenna-2, hold buffers
# had taken all 94 diodes off their pins' nets. Each diode goes back on its pin's net here, after the
# last repair, and both nets are routed again.
set diodes_moved 0
foreach bterm [$block getBTerms] {
  set diode [$block findInst "pin_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"]
  if {$diode eq "NULL"} {
    continue
  }
  set iterm [$diode findITerm DIODE]
  set pin_net [$bterm getNet]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] eq [$pin_net getName]} {
    continue
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set touched [$net getName] $net
  }
  $iterm connect $pin_net
  dict set touched [$pin_net getName] $pin_net
  incr diodes_moved
}
puts "eco: $diodes_moved input pin diodes put back on their pins' nets"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion
puts "eco: [dict size $touched] nets routed again"

# The router can still stop on a pin of an untouched net that has lost its access point (DRT-1231). That
# net's wires are then removed and the route runs again, at most ten times.
proc route_in_place {drc_report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
      return
    }
    if {$attempt == 10 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "detailed route: $message"
    }
    set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "eco: $inst_name/$pin_name has no access point, net [$net getName] is routed again"
  }
}

set_thread_count 8
set drc_report $report_dir/eco_drc.rpt
route_in_place $drc_report

# Antennas of the nets routed again
set antenna_rounds 0
while {$antenna_rounds < 3 && [check_antennas -report_file $report_dir/eco_antennas.txt]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  route_in_place $drc_report
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.txt]

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}
set channel [open $report_dir/eco_summary.txt w]
puts $channel "leaves_split $split"
puts $channel "cells_changed [llength $changed]"
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "pin_diodes_put_back $diodes_moved"
puts $channel "drc_markers $markers"
puts $channel "antenna_nets $antenna_nets"
close $channel
puts "eco: $markers DRC markers, $antenna_nets antenna nets"

save_checkpoint 5_2_eco
