# Routing of tsq_top on met1 to met5: global route, antennas, repair, detailed route
source flow/common/session.tcl
source flow/tsq_top/settings.tcl

start_top_repair_session
load_checkpoint 4_cts
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_placement_padding -masters $tie_cell -left 1 -right 1

# Routing layers
# The H-tree's nets are drawn on met4 and met5 by their own script. The top's own tree routes on met3 to
# met5, as the tree stage estimates it. On met1 and met2 its millimetre nets came out up to 0.7 ns later
# than placed, which made most of the clock skew.
source flow/tsq_top/htree_route.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

# Global route
# The global router sees a fifth less of met1 than the placement's trial route. With 0.2 it put 38% of
# the wire on met1, mostly long horizontal runs through the condition stage at the top of band A, where
# the detailed router needs met1 to reach the pins: it started from 40,000 markers, mostly met1 shorts,
# and converged only slowly (run top-route-5). With 0.4 the global route still had no overflow, with 7%
# more wire, and the detailed router's first two iterations left 29,513 and 14,688 markers against
# 42,242 and 27,268 on the same tree (trial m1c). At 0.5 on met1 and 0.25 on met2 the global route
# overflowed (trial m1d).
set_top_routing_adjustments
set_global_routing_layer_adjustment met1 0.4
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion -verbose

# Antennas
# The partitions' and SRAMs' pins carry antenna gate areas in their views, so long nets into them are
# repaired here as well. Diodes come before timing repair, which then sees their load.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# The antenna repair on global routes destroys the wires of every net that it checks, the H-tree's too.
draw_htree

# Nets detoured by the global router
# The repair below buffers a long net along its global route, and where that route goes far round the
# crowded middle of band A the repeaters stay out there. In run repeat-1 the enable of clock gate
# u_regs.g_level[5].g_word[3].u_gate, 307 um between its pins, ran through eight such repeaters over about
# 1,100 um to the north and back and missed setup by 0.295 ns at ss after the ECO stage, whose detour list
# judges each of the nine short nets alone. So signal nets whose guides are over twice their pins' half
# perimeter plus 100 um are held through the repair. They reach the ECO stage as single nets, which its
# first round routes again, and its later rounds repair on extracted parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_nets {}
set held_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWireType] eq "FIXED" || [$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box_um [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]

  # A guide covers a run of gcells on one layer, so its length less its width is the wire along it.
  set length 0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    incr length [expr {abs([$rect dx] - [$rect dy])}]
  }
  set length_um [expr {double($length) / $dbu}]
  if {$length_um > 2.0 * $box_um + 100.0} {
    $net setDoNotTouch 1
    lappend held_nets $net
    lappend held_rows [format "%s %.0f %.0f" [$net getName] $box_um $length_um]
  }
}
set channel [open $report_dir/route_held_nets.txt w]
puts $channel "# net half_perimeter_um guide_um"
puts $channel [join $held_rows \n]
close $channel
puts "route: [llength $held_nets] detoured signal nets held through the repair"

# Repair with global-route parasitics
# Delay cells serve hold repair only, as in the tree stage.
estimate_parasitics -global_routing
read_htree_parasitics
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt -allow_congestion

connect_supplies

# The incremental global route can drop the wires of H-tree nets, so the H-tree is drawn again before the
# estimate and the detailed route.
draw_htree
estimate_parasitics -global_routing
read_htree_parasitics
set_case_analysis 0 $test_controls
puts "route: global route setup [slack_ns max] ns, hold [slack_ns min] ns over both corners"
write_guides $build_dir/5_route.guide
save_checkpoint 5_1_grt

# Detailed route
# The router runs to its own end iteration, and up to three antenna rounds follow it. DROUTE_END_ITER and
# ANTENNA_ROUNDS override both for trials, and a run record then says so.
set iterations [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1

# Antennas left after detailed routing
for {set round 1} {$round <= $antenna_rounds && [check_antennas -report_file $report_dir/route_antennas.txt]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  connect_supplies
  # The repair destroys the wires of the nets that it checks, the H-tree's too, which the router then
  # leaves unrouted (run top-route-7: the root and center nets), so the H-tree is drawn again.
  draw_htree
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
}

# Markers and unrouted nets
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
set overflow 0
if {[file exists $report_dir/route_congestion_repair.rpt]} {
  set channel [open $report_dir/route_congestion_repair.rpt r]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
}
set channel [open $report_dir/route_summary.txt w]
puts $channel "global_route_overflow_cells $overflow"
puts $channel "drc_markers $markers"
puts $channel "unrouted_nets $unrouted"
close $channel
puts "route: $markers DRC markers, $unrouted unrouted nets"
report_design_area

save_checkpoint 5_route
