# Power grid of tsq_top: met1 rails, met4 straps between the macros, met5 straps over everything
source flow/common/session.tcl
source flow/tsq_top/settings.tcl

start_top_session slow
load_checkpoint 2_floorplan

# Supply nets
connect_supplies
set_voltage_domain -name Core -power VPWR -ground VGND

# Top grid
# met4 straps pair up every 27.6 um, half the partition's pitch of 55.2 um, and met5 straps every 27.2 um
# (8 met5 tracks). The met5 straps are the block's supply pins. The chip reaches them, and the met4 straps,
# only at the block's edges.
define_pdn_grid -name top -voltage_domains Core -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Partitions
# Their met4 straps are their supply pins, and the top's met5 straps join them from above. The top's met4
# straps start 5 um above the partitions, clear of the met5 strap that runs just above their north edge,
# which they would otherwise overlap by too little for a via.
define_pdn_grid -name partitions -macro -cells $event_master -halo {2.0 2.0 2.0 5.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

# SRAMs
# vccd1 and vssd1 are met4 strips along the SRAM's west and east edges, crossed by the met5 straps. The top's
# met4 straps stop at least 10 um short of the SRAM's north and south edges, which leaves the met4 data and
# address pins room to turn down to met3. pdngen carries a strap on to the middle of the last met5 strap
# that touches the halo, which ended them 9.5 um below the SRAMs with a 10 um halo, so the south halo is 11 um.
define_pdn_grid -name srams -macro -cells $sram_master -halo {2.0 11.0 2.0 10.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

# Partition keep-outs
# pdngen cuts the top's straps round a partition by the shapes of its abstract, widened by the macro
# grid's halo, not by its outline; the abstract's obstructions begin some um inside the outline, so a
# strap could still run along a partition's side over its edge. Each partition gets a met4 obstruction
# over its outline widened by the planned clearances (0.5 um at the sides, 2 um south, 5 um north) for
# the grid's construction alone, so that the clearance holds whatever the abstract's obstructions are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $event_master} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [odb::dbObstruction_create $block $met4 \
    [expr {[$box xMin] - round(0.5 * $dbu)}] [expr {[$box yMin] - round(2.0 * $dbu)}] \
    [expr {[$box xMax] + round(0.5 * $dbu)}] [expr {[$box yMax] + round(5.0 * $dbu)}]]
}
if {[llength $keepouts] != 4} {
  error "[llength $keepouts] partition instances found, 4 planned"
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

foreach net {VPWR VGND} {
  check_power_grid -net $net
}

save_checkpoint 3_pdn
