# Floorplan of tsq_top: outline, partitions, SRAMs, pins, blockages, scan flops and taps
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/tsq_top/settings.tcl

# SRAM instances are matched by master, and their bank and column are read from the hierarchical name.
set sram_name_pattern {u_bank(\d)_col(\d)}

start_top_session slow
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $event_lef
read_verilog $build_dir/synth.v
link_design tsq_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Outline
# 5325 sites by 750 rows, 2449.5 um by 2040 um. The odd site count puts the vertical center line on a met2
# track, where smp_clk enters. The core is the whole die, since the block has no ring and its straps end
# at the edges, where the chip feeds them.
set die_sites 5325
set die_rows 750
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set center [expr {$die_width / 2.0}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
prepare_design

# Partitions
# One row along the south edge, u_event0 to u_event3 from west to east, above a strip of 4 rows for the
# sample input buffers. The channels between them are 65 sites (29.9 um), odd like the outline, so the row
# is centered on the outline's center line in whole sites. u_event2 and u_event3 are mirrored, which keeps
# their clock pins at the same local point and the pin plan symmetric.
set south_strip_rows 4
set channel_sites 65
set events [lsort -dictionary [lmap inst [instances_of $event_master] {$inst getName}]]
if {[llength $events] != 4} {
  error "expected 4 instances of $event_master, found [llength $events]"
}
set event_cell [[ord::get_db] findMaster $event_master]
set site_step [expr {round($site_width * $dbu)}]
if {[$event_cell getWidth] % $site_step} {
  error "$event_master is not a whole number of sites wide"
}
set event_sites [expr {[$event_cell getWidth] / $site_step}]
set event_height [microns [$event_cell getHeight]]
set row_sites [expr {4 * $event_sites + 3 * $channel_sites}]
if {($die_sites - $row_sites) % 2} {
  error "partition row of $row_sites sites cannot be centered in $die_sites sites"
}
set first_site [expr {($die_sites - $row_sites) / 2}]
set event_bottom [expr {$south_strip_rows * $row_height}]
foreach name $events index {0 1 2 3} {
  set x [expr {($first_site + $index * ($event_sites + $channel_sites)) * $site_width}]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $event_bottom] -orientation $orientation -exact
  puts [format "floorplan: %s %s at (%.2f, %.2f)" $name $orientation $x $event_bottom]
}
set event_top [expr {$event_bottom + $event_height}]

# SRAM slots
# Three rows of three slots above band A. The middle slot of row 1 is the sequencer's, so the eight SRAMs
# take the other eight. Columns are 1485 sites wide with gaps of 131 sites (60.26 um), centered. Each row's
# top edge lies 0.8 um above a multiple of the global router's 6.9 um gcell, and rows are 69 gcells apart,
# which leaves channels of 59.56 um; the top row leaves at least 60 um for the north band.
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_sites [expr {[$sram_cell getWidth] / $site_step}]
set sram_height [microns [$sram_cell getHeight]]
set gap_sites 131
set gcell 6.9
set gcell_offset 0.8
set row_pitch_gcells 69
set north_band_min 60.0

set field_sites [expr {3 * $sram_sites + 2 * $gap_sites}]
set field_first_site [expr {($die_sites - $field_sites) / 2}]
array set slot_x {}
foreach slot {west middle east} index {0 1 2} {
  set slot_x($slot) [expr {($field_first_site + $index * ($sram_sites + $gap_sites)) * $site_width}]
}

# Row 1 is wider
# The sequencer slot carried 4.7 um of wire per um2 and did not route. Row 1's two SRAMs move out to 87
# sites (40 um) from the west and east edges, which widens the logic between them from 803 to 1,003 um.
# The strips left outside them still reach the SRAMs' edge pins and the west and east ports.
set edge_strip_sites 87
array set sram_x {}
foreach row {1 2 3} {
  foreach slot {west middle east} {
    set sram_x($row,$slot) $slot_x($slot)
  }
}
set sram_x(1,west) [expr {$edge_strip_sites * $site_width}]
set sram_x(1,east) [expr {($die_sites - $edge_strip_sites - $sram_sites) * $site_width}]
array set row_top {}
set row_top(3) [expr {floor(($die_height - $north_band_min - $gcell_offset) / $gcell) * $gcell + $gcell_offset}]
set row_top(2) [expr {$row_top(3) - $row_pitch_gcells * $gcell}]
set row_top(1) [expr {$row_top(2) - $row_pitch_gcells * $gcell}]
set band_a [expr {$row_top(1) - $sram_height - $event_top}]
if {$band_a < 60.0} {
  error [format "band A is only %.2f um between the partitions and SRAM row 1" $band_a]
}
puts [format "floorplan: band A %.2f um, row channels %.2f um, north band %.2f um" \
  $band_a [expr {$row_pitch_gcells * $gcell - $sram_height}] [expr {$die_height - $row_top(3)}]]

# SRAM assignment
# Column j holds channels 24j to 24j+23, so it goes above partition j as far as the slots allow. Columns 0
# and 3 take the outer slots of rows 1 and 2 and columns 1 and 2 the middle slots; the two left over go to
# the outer slots of row 3, on their own partition's side. Bank 0 fills rows 1 and 2 and bank 1 rows 2 and
# 3, so that each bank's shared address and control nets span two rows.
array set sram_slot {
  0,0 {1 west}
  0,3 {1 east}
  1,0 {2 west}
  0,1 {2 middle}
  0,2 {2 east}
  1,1 {3 west}
  1,2 {3 middle}
  1,3 {3 east}
}
array set placed_slot {}
foreach inst [instances_of $sram_master] {
  set name [$inst getName]
  if {![regexp $sram_name_pattern $name -> bank column]} {
    error "cannot read bank and column from SRAM instance $name"
  }
  if {![info exists sram_slot($bank,$column)]} {
    error "no slot for bank $bank column $column ($name)"
  }
  lassign $sram_slot($bank,$column) row slot
  if {[info exists placed_slot($row,$slot)]} {
    error "slot $row $slot taken by both $placed_slot($row,$slot) and $name"
  }
  set placed_slot($row,$slot) $name
  set y [expr {$row_top($row) - $sram_height}]
  place_macro -macro_name $name -location [list $sram_x($row,$slot) $y] -orientation R0 -exact
  puts [format "floorplan: %s bank %d column %d in row %d %s at (%.2f, %.2f)" $name $bank $column $row $slot $sram_x($row,$slot) $y]
}
if {[array size placed_slot] != [array size sram_slot]} {
  error "[array size placed_slot] SRAMs placed in [array size sram_slot] slots"
}

# Rows around the macros
# One row and six sites of clearance keep cells off the macros' edge pins.
cut_rows -halo_width_x [expr {6 * $site_width}] -halo_width_y $row_height

# Blockages
# The global placer would fill the spaces between the SRAMs with logic, and the global router then
# overflows where the crossing nets enter them. Soft blockages keep the placer out of both row channels
# and of the column gaps of rows 2 and 3, and still let legalization put repair buffers there. The read
# capture flops are placed into the channels by the placement stage. The south strip and the channels
# between the partitions get the same treatment: logic there could reach band A only around the
# partitions, so they are left to the sample input buffers, repair buffers and the clock trunk.
# A strip of eight rows along the partitions' top edge keeps the placer off their pins: in run release-4
# the second ECO round's router stalled in the first rows above the meeting of u_event1 and u_event2,
# where placement buffers carried long nets along that edge. With the strip, placement, tree and global
# route of the same netlist on the same threads gave 124 signal nets over twice their pins' half perimeter
# plus 100 um of guide against 182, 3.06 m of wire against 3.17 and no overflow (trials edge-4, edge-8 and
# edge-16 of run release-5; four rows gave 158 nets, sixteen 132 nets and 20 overflows).
foreach row {1 2} {
  set field_west [expr {min($sram_x($row,west), $sram_x([expr {$row + 1}],west))}]
  set field_east [expr {max($sram_x($row,east), $sram_x([expr {$row + 1}],east)) + $sram_sites * $site_width}]
  create_blockage -soft -region [list $field_west $row_top($row) $field_east [expr {$row_top([expr {$row + 1}]) - $sram_height}]]
}
foreach slot {west middle} {
  set gap_west [expr {$slot_x($slot) + $sram_sites * $site_width}]
  set gap_east [expr {$gap_west + $gap_sites * $site_width}]
  create_blockage -soft -region [list $gap_west [expr {$row_top(2) - $sram_height}] $gap_east $row_top(3)]
}
set row_west [expr {$first_site * $site_width}]
set row_east [expr {($first_site + $row_sites) * $site_width}]
create_blockage -soft -region [list $row_west 0 $row_east $event_bottom]
set edge_strip_rows 8
create_blockage -soft -region [list $row_west $event_top $row_east [expr {$event_top + $edge_strip_rows * $row_height}]]
for {set index 0} {$index < 3} {incr index} {
  set channel_west [expr {($first_site + ($index + 1) * $event_sites + $index * $channel_sites) * $site_width}]
  create_blockage -soft -region [list $channel_west $event_bottom [expr {$channel_west + $channel_sites * $site_width}] $event_top]
}

# Pins
# Top pins are on met2 at the north and south edges and on met3 at the west and east edges, on tracks.
proc on_track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_edge_pin {name edge position} {
  set length 1.0
  switch $edge {
    south {set layer met2; set location [list [on_track $position 0.23 0.46] [expr {$length / 2}]]}
    north {set layer met2; set location [list [on_track $position 0.23 0.46] [expr {$::die_height - $length / 2}]]}
    west {set layer met3; set location [list [expr {$length / 2}] [on_track $position 0.34 0.68]]}
    east {set layer met3; set location [list [expr {$::die_width - $length / 2}] [on_track $position 0.34 0.68]]}
  }
  if {$layer eq "met2"} {
    set size [list 0.14 $length]
  } else {
    set size [list $length 0.3]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc bits {base} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports [list $index [$bterm getName]]
    }
  }
  return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

# South edge: each sample bit straight below its partition pin, the clock on the center line
set slice_width 24
foreach port [concat [bits smp_d0] [bits smp_d1]] {
  regexp {^(smp_d[01])\[(\d+)\]$} $port -> base index
  set partition [lindex $events [expr {$index / $slice_width}]]
  set iterm [[$block findInst $partition] findITerm "$base\[[expr {$index % $slice_width}]\]"]
  set box [$iterm getBBox]
  place_edge_pin $port south [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
place_edge_pin smp_clk south $center
place_edge_pin smp_rst_n south [expr {$center + 6 * $site_width}]

# North edge: the drain data of column j centered over that column's two SRAMs, valid and ready on the
# center line
set pin_step [expr {4 * $site_width}]
set drain [bits drn_data]
for {set column 0} {$column < 4} {incr column} {
  set sum 0.0
  foreach bank {0 1} {
    lassign $sram_slot($bank,$column) row slot
    set sum [expr {$sum + $sram_x($row,$slot) + $sram_sites * $site_width / 2.0}]
  }
  set column_center [expr {$sum / 2}]
  set group [concat [lrange $drain [expr {24 * $column}] [expr {24 * $column + 23}]] \
    [lrange $drain [expr {96 + 8 * $column}] [expr {96 + 8 * $column + 7}]]]
  set first [expr {$column_center - ([llength $group] - 1) / 2.0 * $pin_step}]
  foreach port $group {
    place_edge_pin $port north $first
    set first [expr {$first + $pin_step}]
  }
}
place_edge_pin drn_valid north [expr {$center - $pin_step}]
place_edge_pin drn_ready north [expr {$center + $pin_step}]

# West edge: scan and AHB-Lite ports from south to north, ending 10 um below SRAM row 1
set band_a_center [expr {$event_top + $band_a / 2}]
set west [concat [bits scan_in] [bits scan_out] scan_en test_mode hresetn hclk hsel [bits htrans] hwrite \
  [bits hsize] hready [bits haddr] [bits hwdata] hreadyout hresp [bits hrdata]]
set pin_pitch [expr {4 * 0.68}]
set position [expr {$event_top + $band_a - 10.0 - ([llength $west] - 1) * $pin_pitch}]
foreach port $west {
  place_edge_pin $port west $position
  set position [expr {$position + $pin_pitch}]
}

# East edge: cascade ports centered on band A
set east [concat [bits arm_in] [bits trig_out]]
set position [expr {$band_a_center - ([llength $east] - 1) / 2.0 * 2 * $pin_pitch}]
foreach port $east {
  place_edge_pin $port east $position
  set position [expr {$position + 2 * $pin_pitch}]
}

set placed_pins [llength $west]
incr placed_pins [llength $east]
incr placed_pins [expr {[llength $drain] + 2 + 2 * 96 + 2}]
if {$placed_pins != [llength [$block getBTerms]]} {
  error "pin plan covers $placed_pins of [llength [$block getBTerms]] ports"
}
puts [format "pins: %d placed, east centered at y %.2f" $placed_pins $band_a_center]

# Scan flops
replace_scan_flops scan_en

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell
connect_supplies

save_checkpoint 2_floorplan
