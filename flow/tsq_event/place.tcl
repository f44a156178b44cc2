# Placement of the event partition: global placement, scan chains, electrical repair, legalization
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/fanout.tcl

start_session slow
load_checkpoint 3_pdn
read_constraints $::env(FUNC_SDC)

# Test controls
# The functional SDC holds scan_en and test_mode at 0, and repair leaves a constant net alone. The flow
# frees them so that their fanout gets buffers, and holds them again for the reports.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# Input pin diodes
# At the top, the wire that reaches an input pin joins on met2 the partition's own wire from that pin to its
# first gate, and a driver at the top may join the net only on a higher metal. Neither level sees both
# wires: the abstract states only gate and diffusion areas, and this stage sees no wire outside the edge.
# So each input pin's net but the clock's gets a diode cell, joined to the net on li1, which protects the
# wires of both levels from li1 upward. Each diode is fixed at the free site nearest to its pin, in the row
# along the pin's edge or the next ones in, ahead of global placement, which places the logic round them:
# rows along the pins are full once the logic is placed (on the clock-tree database of run antenna-1, a
# diode legalized there alone landed up to 57 um from its pin, and one placed with the port buffers up to
# 35 um). The abstract gives each such pin the diode's diffusion area.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width [$diode_master getWidth]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Occupied stretches of each row, from the cells placed so far (taps and end caps)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
proc diode_site_free {row_y x width} {
  if {![dict exists $::taken $row_y]} {
    return 1
  }
  foreach stretch [dict get $::taken $row_y] {
    if {$x < [lindex $stretch 1] && $x + $width > [lindex $stretch 0]} {
      return 0
    }
  }
  return 1
}
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set pin_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} \
    || [dict exists $clock_ports [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {min(max($pin_x - $diode_width / 2, [$core xMin]), [$core xMax] - $diode_width)}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  set step [expr {$pin_y > [$core yMin] + [$core dy] / 2 ? -$row_height : $row_height}]
  # Rows from the edge inward, sites outward from the pin, up to 20 um each way
  set location ""
  for {set row 0} {$row < 4 && $location eq ""} {incr row} {
    set y [expr {$y0 + $row * $step}]
    for {set offset 0} {$offset <= 20000 && $location eq ""} {incr offset $site_width} {
      foreach x [list [expr {$x0 - $offset}] [expr {$x0 + $offset}]] {
        if {$x >= [$core xMin] && $x + $diode_width <= [$core xMax] && [diode_site_free $y $x $diode_width]} {
          set location [list $x $y]
          break
        }
      }
    }
  }
  if {$location eq ""} {
    error "no free site for the diode of input pin [$bterm getName] within 4 rows and 20 um"
  }
  set name "pin_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists already"
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  set row [lindex [$block getRows] 0]
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == [lindex $location 1]} {
      set row $candidate
    }
  }
  # The orientation first: setLocation places the cell's box at the point in its current orientation
  $diode setOrient [$row getOrient]
  $diode setLocation {*}$location
  $diode setPlacementStatus FIRM
  [$diode findITerm DIODE] connect $net
  dict lappend taken [lindex $location 1] [list [lindex $location 0] [expr {[lindex $location 0] + $diode_width}]]
  incr pin_diodes
}
global_connect

# Global placement
# A target density a little above the floorplan's 54% leaves room for repair buffers and the clock tree.
# The timing-driven passes keep none of their buffers, because the reset gets its own tree below.
global_placement -density 0.62 -timing_driven -keep_resize_below_overflow 0

# Scan chains
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}

# Port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Reset tree, below the reset's port buffer
set reset_buffer [get_cells -of_objects [get_pins -of_objects [get_nets smp_rst_n] -filter "direction == input"]]
set reset_net [get_nets -of_objects [get_pins -of_objects $reset_buffer -filter "direction == output"]]
build_fanout_tree [get_full_name $reset_net] sky130_fd_sc_hd__buf_4 24

# Electrical repair
# The margins leave room for the legalizer's moves, which lengthen some wires after repair.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalization
# The tie cell breaks npc.2 beside some cells, so it keeps one site free on either side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Supplies of the cells added since the grid
global_connect

# Input pin diodes as legalized, each in its row's orientation so that its rails meet the row's
set channel [open $report_dir/place_pin_diodes.txt w]
puts $channel "# input pin diode distance_um (from the diode's centre to the pin's centre, along x plus y)"
set farthest 0.0
foreach bterm [$block getBTerms] {
  set diode [$block findInst "pin_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"]
  if {$diode eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set diode_box [$diode getBBox]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [$diode_box yMin] && [$row getOrient] ne [$diode getOrient]} {
      error "[$diode getName] is [$diode getOrient] in a row of [$row getOrient]"
    }
  }
  set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) - ([$diode_box xMin] + [$diode_box xMax])) \
    + abs(([$pin_box yMin] + [$pin_box yMax]) - ([$diode_box yMin] + [$diode_box yMax]))) / 2.0 / [$block getDbUnitsPerMicron]}]
  set farthest [expr {max($farthest, $distance)}]
  puts $channel [format "%s %s %.2f" [$bterm getName] [$diode getName] $distance]
}
close $channel
puts [format "place: %d input pin diodes, the farthest %.2f um from its pin" $pin_diodes $farthest]

# Timing at the slow corner
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks \
  > $report_dir/place_check_setup.txt
report_design_area
write_timing_summary $report_dir/place_timing_slow.txt place

# Checkpoint, DEF and netlist
save_checkpoint 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
