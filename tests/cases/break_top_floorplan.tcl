# Broken copies of the top's floorplan and routed databases, for the top floorplan check's self-test
set case $::env(CASE)
set output $::env(CASE_OUTPUT)
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

switch $case {
  floorplan {
    # One SRAM 12 sites east of its slot, and u_event2 in R0 instead of MY
    set sram [$block findInst u_buffer.u_bank1_col2.u_macro]
    set partition [$block findInst u_event2]
    if {$sram eq "NULL" || $partition eq "NULL"} {
      error "the floorplan has no u_buffer.u_bank1_col2.u_macro or u_event2"
    }
    lassign [$sram getLocation] x y
    $sram setPlacementStatus PLACED
    $sram setLocation [expr {$x + 12 * round(0.46 * $dbu)}] $y
    $sram setPlacementStatus LOCKED

    # The mirror moves the origin, so the partition is put back on its own outline.
    set box [$partition getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    $partition setPlacementStatus PLACED
    $partition setOrient R0
    $partition setLocation $x_low $y_low
    $partition setPlacementStatus LOCKED
  }
  routed {
    # u_event3's clock pin on u_event2's tap, and a loose met3 wire on the H-tree's center net
    set pin [[$block findInst u_event3] findITerm smp_clk]
    set tap [[$block findInst clock_htree_tap2] findITerm X]
    $pin disconnect
    $pin connect [$tap getNet]

    set center_net [[[$block findInst clock_htree_center] findITerm X] getNet]
    set encoder [odb::dbWireEncoder]
    $encoder append [$center_net getWire]
    $encoder newPath [$tech findLayer met3] FIXED
    $encoder addPoint [expr {1100 * $dbu}] [expr {round(498.1 * $dbu)}]
    $encoder addPoint [expr {1150 * $dbu}] [expr {round(498.1 * $dbu)}]
    $encoder end
  }
  default {
    error "CASE must be floorplan or routed, not '$case'"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "case $output"
