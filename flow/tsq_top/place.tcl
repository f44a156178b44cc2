# Placement of tsq_top: read capture, global placement, scan chains, port buffers, repair, legalization, congestion
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/tsq_top/settings.tcl

start_top_session slow
load_checkpoint 3_pdn
read_constraints $::env(FUNC_SDC)

# Test controls
# The functional SDC holds scan_en and test_mode at 0. The flow frees them, so that the scan enable tree gets
# its buffers and repair also sees the shift paths that the shift mode times.
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ties
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Read capture
# Each SRAM's read data is valid only from the falling edge to just after the next rising edge, so the
# cells from every dout1 pin to its capture flop go into the channel right above that pin. They stay fixed
# through global placement, which then places the rest of the drain path around them, and legalization
# settles them afterwards. Synthesis turns the capture enable into two gates ahead of the flop, so the
# search runs up to three cells deep.
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set capture_placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set first_row [expr {int(ceil(double([[$inst getBBox] yMax]) / $row_step)) + 1}]
  foreach iterm [$inst getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row $first_row
    foreach cell [capture_cells [$iterm getNet] 3] {
      set left [expr {round(($x - [[$cell getMaster] getWidth] / 2.0) / $site_step) * $site_step}]
      $cell setLocation $left [expr {$row * $row_step}]
      $cell setPlacementStatus PLACED
      lappend capture_placed $cell
      incr row
    }
  }
}
puts "place: [llength $capture_placed] read capture cells in the SRAM channels"
foreach cell $capture_placed {
  $cell setPlacementStatus FIRM
}

# Global placement
# The standard cells fill under a fifth of the free core, so the target density sets how tightly the
# logic clusters around the sequencer slot, not whether it fits. Repair adds about half again to the cells
# there, so a plain placement at 0.6 ended near 0.85 after repair and overflowed the global router.
# Timing-driven placement repairs as it goes and places those buffers with the logic. At 0.5 the slot's
# bins filled to half, and at 0.45 the detailed router's first pass left 44,600 markers; 0.38 spreads the
# logic over the whole width of row 1 and left 41,000.
# Global placement runs on one thread, and the rest of the stage on the top's pinned count. Two runs
# from the same netlist, floorplan and grid had parted at the first iteration of the initial placement;
# the cause was the order of the read capture cells above (settings.tcl). With that order fixed, two
# placements on 10 threads gave the same database as three on one thread (run repeat-1), and one thread
# costs no time: the stage took 247 s, against 244 s on 10 threads.
set_thread_count 1
global_placement -density 0.38 -timing_driven
set_thread_count $::thread_count
foreach cell $capture_placed {
  $cell setPlacementStatus PLACED
}

# Scan chains
# Chains stay inside one clock domain: three sample-domain chains on scan_in[10:8] and the hclk chain on
# scan_in[11]; the partitions' chains pass through the partitions' own pins. Each domain's flops are split
# by x into equal chains, and every chain runs a serpentine over the rows from the north, so that its
# wires stay short. A chain must not end on a synchronizer's first stage, whose value would then be
# shifted out, so such a flop trades places with the nearest one before it.
proc stitch_domain {clock scan_in_ports scan_out_ports} {
  set block [ord::get_db_block]
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop [$inst getMaster]]} {
      lassign [center_of $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set chains [llength $scan_in_ports]
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops on $clock for $chains chains"
  }
  set flops [lsort -integer -index 0 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ranked {}
    foreach flop [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]] {
      lassign $flop x y inst
      set row [expr {$y / $row_step}]
      lappend ranked [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 2}]
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k >= 0 && [string match *first_stage* [[lindex $order $k] getName]]} {incr k -1} {}
    if {$k < 0} {
      error "chain $chain of $clock holds only synchronizer first stages"
    }
    set last [lindex $order $k]
    lset order $k [lindex $order $end]
    lset order $end $last

    set scan_in [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach inst $order {
      set data [$inst findITerm SCD]
      if {[net_of $data] ne ""} {
        $data disconnect
      }
      $data connect $previous
      set previous [net_of [$inst findITerm Q]]
    }
    set scan_out [$block findBTerm [lindex $scan_out_ports $chain]]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      remove_unloaded_drivers $old
    }
    $scan_out connect $previous
    lappend lengths [llength $order]
  }
  puts "scan: $clock chains of [join $lengths {, }] flops"
  return $count
}

set stitched [stitch_domain smp_clk {{scan_in[8]} {scan_in[9]} {scan_in[10]}} {{scan_out[8]} {scan_out[9]} {scan_out[10]}}]
incr stitched [stitch_domain hclk {{scan_in[11]}} {{scan_out[11]}}]
set scan_flops [llength [lmap inst [$block getInsts] {expr {[is_scan_flop [$inst getMaster]] ? $inst : [continue]}}]]
if {$stitched != $scan_flops} {
  error "chains hold $stitched of $scan_flops scan flops"
}

# Port buffers
# buffer_ports skips inputs under case analysis, so the two test controls get their buffers by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$box xMax] / double($dbu) + 5.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_2 -location $location \
    -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalization
# The tie cell breaks npc.2 beside some cells, so it keeps one site free on either side. The same site
# beside every cell made the detailed route worse (run top-route-2).
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Legalization moves cells away from the spots for which repair sized their drivers, which leaves a hundred
# or so small slew misses on the longer nets, so one more repair follows, legalized in place.
estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold_paths_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt
report_design_area
write_timing_summary $report_dir/place_timing_slow.txt place

save_checkpoint 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v

# Congestion
# A trial global route shows whether the channels and column gaps carry their crossing nets and whether the
# logic around the sequencer slot routes.
set_top_routing_adjustments
global_route -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion -verbose
