# Floorplan targets of tsq_top, held against its floorplan or routed database
set build_dir build/tsq_top
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
source flow/common/settings.tcl
set partition_routing_layer $max_routing_layer
source flow/tsq_top/settings.tcl

set violations {}
proc violation {text} {
  lappend ::violations $text
  puts "VIOLATION: $text"
}

# Input
# CHECK_INPUT is an .odb. CHECK_STAGE floorplan holds what the floorplan places, and routed adds the power
# grid's keep-outs and the H-tree.
set input $::env(CHECK_INPUT)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan routed}} {
  error "CHECK_STAGE must be floorplan or routed, not '$stage'"
}
if {![file exists $input]} {
  error "no input $input"
}
if {[file extension $input] ne ".odb"} {
  error "input $input is not an .odb"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$input holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check_top_floorplan: $stage checks on $input"

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc point {x y} {
  return "([um $x], [um $y])"
}

proc overlaps {a b} {
  lassign $a a_x_low a_y_low a_x_high a_y_high
  lassign $b b_x_low b_y_low b_x_high b_y_high
  return [expr {$a_x_low < $b_x_high && $a_x_high > $b_x_low && $a_y_low < $b_y_high && $a_y_high > $b_y_low}]
}

proc touches {a b} {
  lassign $a a_x_low a_y_low a_x_high a_y_high
  lassign $b b_x_low b_y_low b_x_high b_y_high
  return [expr {$a_x_low <= $b_x_high && $a_x_high >= $b_x_low && $a_y_low <= $b_y_high && $a_y_high >= $b_y_low}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_fixed {status} {
  return [expr {$status in {FIRM LOCKED COVER}}]
}

set checked {}
proc checked {item} {
  lappend ::checked $item
}

# Planned figures
# The outline, slots, channels and pin pitches below are the ones derived in the tsq_top floorplan
# document, given in sites, rows and microns. Every expected position is computed from them and from the
# sizes of the two macros, never read from the placement under test.
set site [dbu $site_width]
set row [dbu $row_height]
set die_sites 5325
set die_rows 750
set south_strip_rows 4
set channel_sites 65
set channel_limit [dbu 30.0]
set gap_sites 131
set edge_strip_sites 87
set gcell [dbu 6.9]
set gcell_offset [dbu 0.8]
set row_pitch_gcells 69
set north_band_min [dbu 60.0]
set band_a_min [dbu 60.0]
set aspect_target 1.2
set aspect_tolerance 0.01
set square_tolerance 0.01
set slice_width 24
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

# Outline
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
if {[$die xMin] != 0 || [$die yMin] != 0 || $die_width != $die_sites * $site || $die_height != $die_rows * $row} {
  violation "outline [point [$die xMin] [$die yMin]] to [point [$die xMax] [$die yMax]], planned $die_sites sites by $die_rows rows from the origin"
}
set aspect [expr {double($die_width) / $die_height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  violation [format "outline is %.4f:1, planned %.1f:1 within 1%%" $aspect $aspect_target]
}
set core [$block getCoreArea]
if {[rect $core] ne [rect $die]} {
  violation "core [point [$core xMin] [$core yMin]] to [point [$core xMax] [$core yMax]] is not the whole die"
}
set center2 [expr {$die_sites * $site}]
set center [expr {$center2 / 2}]
checked outline

# Partitions
# One row 4 rows above the south edge, u_event0 to u_event3 from west to east, 65-site channels, centered
set event_cell [[ord::get_db] findMaster $event_master]
if {$event_cell eq "NULL"} {
  error "no master $event_master in $input"
}
set event_width [$event_cell getWidth]
set event_height [$event_cell getHeight]
if {$event_width % $site} {
  violation "$event_master is [um $event_width] um wide, not a whole number of sites"
}
if {abs(double($event_width) / $event_height - 1.0) > $square_tolerance} {
  violation "$event_master is [um $event_width] by [um $event_height] um, not square within 1%"
}
set event_sites [expr {$event_width / $site}]
set row_sites [expr {4 * $event_sites + 3 * $channel_sites}]
set first_site [expr {($die_sites - $row_sites) / 2}]
if {2 * $first_site + $row_sites != $die_sites} {
  violation "partition row of $row_sites sites cannot be centered in $die_sites sites"
}
set event_bottom [expr {$south_strip_rows * $row}]
set event_top [expr {$event_bottom + $event_height}]

set events {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $event_master} {
    lappend events [$inst getName]
  }
}
set events [lsort -dictionary $events]
if {$events ne {u_event0 u_event1 u_event2 u_event3}} {
  violation "partitions are '$events', planned u_event0 to u_event3"
}
foreach name {u_event0 u_event1 u_event2 u_event3} index {0 1 2 3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set x [expr {($first_site + $index * ($event_sites + $channel_sites)) * $site}]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $event_bottom} {
    violation "partition $name at [point $actual_x $actual_y], planned [point $x $event_bottom]"
  }
  if {[$inst getOrient] ne $orientation} {
    violation "partition $name is [$inst getOrient], planned $orientation"
  }
  if {![is_fixed [$inst getPlacementStatus]]} {
    violation "partition $name is [$inst getPlacementStatus], planned fixed"
  }

  # The clock pin sits on the partition's own center line at its north edge, so the mirror keeps it.
  set clock_pin [$inst findITerm smp_clk]
  if {$clock_pin eq "NULL"} {
    violation "partition $name has no smp_clk pin"
    continue
  }
  lassign [box_of $clock_pin] pin_x_low pin_y_low pin_x_high pin_y_high
  lassign [box_of $inst] x_low y_low x_high y_high
  if {$pin_x_low + $pin_x_high != $x_low + $x_high || $pin_y_high != $y_high} {
    violation "partition $name has its clock pin at [point [expr {($pin_x_low + $pin_x_high) / 2}] $pin_y_high], off its north edge's center [point [expr {($x_low + $x_high) / 2}] $y_high]"
  }
}
checked "partition slots and orientations"

# Channels between the partitions and the center line
set boxes [lmap name $events {box_of [$block findInst $name]}]
set boxes [lsort -integer -index 0 $boxes]
for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
  set width [expr {[lindex $boxes $index+1 0] - [lindex $boxes $index 2]}]
  if {$width != $channel_sites * $site} {
    violation "channel [expr {$index + 1}] between partitions is [um $width] um, planned $channel_sites sites ([um [expr {$channel_sites * $site}]] um)"
  }
  if {$width > $channel_limit} {
    violation "channel [expr {$index + 1}] between partitions is [um $width] um, above the specification's [um $channel_limit] um"
  }
}
if {[llength $boxes] == 4} {
  set row_west [lindex $boxes 0 0]
  set row_east [lindex $boxes 3 2]
  if {$row_west + $row_east != $center2} {
    violation "partition row [um $row_west] to [um $row_east] um is not centered on x [um $center]"
  }
  if {!([lindex $boxes 1 2] < $center && [lindex $boxes 2 0] > $center)} {
    violation "the center line x [um $center] is not in the channel between the second and third partitions"
  }
}
checked "partition region and channel widths"

# SRAM slots
# Three rows of three slots, the middle of row 1 left to the sequencer, every SRAM in R0. Row tops lie
# 0.8 um above a multiple of the 6.9 um gcell, 69 gcells apart, the highest that leaves 60 um for the
# north band. Row 1's two SRAMs stand 87 sites in from the west and east edges.
set sram_cell [[ord::get_db] findMaster $sram_master]
if {$sram_cell eq "NULL"} {
  error "no master $sram_master in $input"
}
set sram_width [$sram_cell getWidth]
set sram_height [$sram_cell getHeight]
if {$sram_width % $site} {
  violation "$sram_master is [um $sram_width] um wide, not a whole number of sites"
}
set sram_sites [expr {$sram_width / $site}]
set field_sites [expr {3 * $sram_sites + 2 * $gap_sites}]
set field_first_site [expr {($die_sites - $field_sites) / 2}]
array set slot_x {}
foreach slot {west middle east} index {0 1 2} {
  set slot_x($slot) [expr {($field_first_site + $index * ($sram_sites + $gap_sites)) * $site}]
}
array set sram_x {}
foreach row_index {1 2 3} {
  foreach slot {west middle east} {
    set sram_x($row_index,$slot) $slot_x($slot)
  }
}
set sram_x(1,west) [expr {$edge_strip_sites * $site}]
set sram_x(1,east) [expr {($die_sites - $edge_strip_sites - $sram_sites) * $site}]
array set row_top {}
set row_top(3) [expr {(($die_rows * $row - $north_band_min - $gcell_offset) / $gcell) * $gcell + $gcell_offset}]
set row_top(2) [expr {$row_top(3) - $row_pitch_gcells * $gcell}]
set row_top(1) [expr {$row_top(2) - $row_pitch_gcells * $gcell}]
set row1_bottom [expr {$row_top(1) - $sram_height}]
set band_a [expr {$row1_bottom - $event_top}]
if {$band_a < $band_a_min} {
  violation "band A is [um $band_a] um between the partitions and SRAM row 1, below [um $band_a_min] um"
}

set srams {}
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  lappend srams $name
  if {![regexp {u_bank(\d)_col(\d)} $name -> bank column]} {
    violation "SRAM $name has no bank and column in its name"
    continue
  }
  if {![info exists sram_slot($bank,$column)]} {
    violation "SRAM $name is bank $bank column $column, which has no slot"
    continue
  }
  if {[info exists taken($bank,$column)]} {
    violation "SRAMs $taken($bank,$column) and $name are both bank $bank column $column"
    continue
  }
  set taken($bank,$column) $name
  lassign $sram_slot($bank,$column) row_index slot
  set x $sram_x($row_index,$slot)
  set y [expr {$row_top($row_index) - $sram_height}]
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y} {
    violation "SRAM $name at [point $actual_x $actual_y], planned [point $x $y] in row $row_index $slot"
  }
  if {[$inst getOrient] ne "R0"} {
    violation "SRAM $name is [$inst getOrient], planned R0"
  }
  if {![is_fixed [$inst getPlacementStatus]]} {
    violation "SRAM $name is [$inst getPlacementStatus], planned fixed"
  }
}
if {[llength $srams] != [array size sram_slot] || [array size taken] != [array size sram_slot]} {
  violation "[llength $srams] SRAMs with [array size taken] distinct slots, planned [array size sram_slot]"
}
puts "check_top_floorplan: [llength $events] partitions and [llength $srams] SRAMs, band A [um $band_a] um, row channels [um [expr {$row_pitch_gcells * $gcell - $sram_height}]] um"
checked "SRAM slots and orientations"

# Pins
# met2 on the north and south edges, met3 on the west and east edges, 1 um long and on tracks
set pin_length [dbu 1.0]
array set edge_layer {south met2 north met2 west met3 east met3}
array set pin_width [list met2 [dbu 0.14] met3 [dbu 0.3]]
proc track_of {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    return [lrange [$grid getGridPatternX 0] 0 2]
  }
  return [lrange [$grid getGridPatternY 0] 0 2]
}

proc on_track {value layer_name} {
  lassign [track_of $layer_name] origin count step
  if {$origin eq ""} {
    return 0
  }
  return [expr {($value - $origin) % $step == 0 && ($value - $origin) / $step < $count}]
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

# Planned position of each port, with the tolerance that the snap to a track allows
array set planned {}
set partitions [lmap name {u_event0 u_event1 u_event2 u_event3} {$block findInst $name}]
foreach port [concat [bits smp_d0] [bits smp_d1]] {
  regexp {^(smp_d[01])\[(\d+)\]$} $port -> base index
  set partition [lindex $partitions [expr {$index / $slice_width}]]
  if {$partition eq "" || $partition eq "NULL"} {
    violation "port $port has no partition below it"
    continue
  }
  set iterm [$partition findITerm "$base\[[expr {$index % $slice_width}]\]"]
  if {$iterm eq "NULL"} {
    violation "port $port has no pin $base\[[expr {$index % $slice_width}]\] on [$partition getName]"
    continue
  }
  lassign [box_of $iterm] x_low y_low x_high y_high
  set planned($port) [list south [expr {($x_low + $x_high) / 2}] 0]
}
set planned(smp_clk) [list south $center 0]
set planned(smp_rst_n) [list south [expr {$center + 6 * $site}] 0]

# North: column j's 24 channel bits and 8 timestamp bits centered over that column's two SRAM slots
set pin_step [expr {4 * $site}]
set drain [bits drn_data]
if {[llength $drain] != 128} {
  violation "[llength $drain] drn_data ports, planned 128"
}
for {set column 0} {$column < 4} {incr column} {
  set sum 0
  foreach bank {0 1} {
    lassign $sram_slot($bank,$column) row_index slot
    set sum [expr {$sum + 2 * $sram_x($row_index,$slot) + $sram_width}]
  }
  set group [concat [lrange $drain [expr {24 * $column}] [expr {24 * $column + 23}]] \
    [lrange $drain [expr {96 + 8 * $column}] [expr {96 + 8 * $column + 7}]]]
  set first [expr {$sum / 4.0 - ([llength $group] - 1) / 2.0 * $pin_step}]
  foreach port $group {
    set planned($port) [list north $first [expr {$site / 2}]]
    set first [expr {$first + $pin_step}]
  }
}
set planned(drn_valid) [list north [expr {$center - $pin_step}] 0]
set planned(drn_ready) [list north [expr {$center + $pin_step}] 0]

# West: scan and AHB-Lite ports from south to north, the last 10 um below SRAM row 1
set met3_step [dbu 0.68]
set west [concat [bits scan_in] [bits scan_out] scan_en test_mode hresetn hclk hsel [bits htrans] hwrite \
  [bits hsize] hready [bits haddr] [bits hwdata] hreadyout hresp [bits hrdata]]
set position [expr {$row1_bottom - [dbu 10.0] - ([llength $west] - 1) * 4 * $met3_step}]
foreach port $west {
  set planned($port) [list west $position [expr {$met3_step / 2}]]
  set position [expr {$position + 4 * $met3_step}]
}

# East: cascade ports centered on band A
set east [concat [bits arm_in] [bits trig_out]]
if {[llength $east] != 8} {
  violation "[llength $east] arm_in and trig_out ports, planned 8"
}
set position [expr {$event_top + $band_a / 2.0 - ([llength $east] - 1) / 2.0 * 8 * $met3_step}]
foreach port $east {
  set planned($port) [list east $position [expr {$met3_step / 2}]]
  set position [expr {$position + 8 * $met3_step}]
}

set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  if {![info exists planned($name)]} {
    violation "port $name is in no planned group"
    continue
  }
  lassign $planned($name) edge position tolerance
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    violation "port $name has [llength $pins] pins, planned one with one shape"
    continue
  }
  set pin [lindex $pins 0]
  if {![is_fixed [$pin getPlacementStatus]]} {
    violation "pin $name is [$pin getPlacementStatus], planned fixed"
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [rect $box] x_low y_low x_high y_high
  if {$layer ne $edge_layer($edge)} {
    violation "pin $name is on $layer, planned $edge_layer($edge)"
    continue
  }
  switch $edge {
    south {set on_edge [expr {$y_low == [$die yMin]}]; set along [expr {($x_low + $x_high) / 2.0}]}
    north {set on_edge [expr {$y_high == [$die yMax]}]; set along [expr {($x_low + $x_high) / 2.0}]}
    west {set on_edge [expr {$x_low == [$die xMin]}]; set along [expr {($y_low + $y_high) / 2.0}]}
    east {set on_edge [expr {$x_high == [$die xMax]}]; set along [expr {($y_low + $y_high) / 2.0}]}
  }
  if {!$on_edge} {
    violation "pin $name at [point $x_low $y_low] is not on the $edge edge"
    continue
  }
  if {$edge in {south north}} {
    set size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  } else {
    set size [list [expr {$y_high - $y_low}] [expr {$x_high - $x_low}]]
  }
  if {$size ne [list $pin_width($layer) $pin_length]} {
    violation "pin $name is [um [lindex $size 0]] by [um [lindex $size 1]] um, planned [um $pin_width($layer)] by [um $pin_length] um"
  }
  if {$along != int($along) || ![on_track [expr {int($along)}] $layer]} {
    violation "pin $name at [um $along] um along the $edge edge is off the $layer tracks"
  }
  if {abs($along - $position) > $tolerance} {
    violation "pin $name at [um $along] um along the $edge edge, planned [um $position] um"
  }
}
foreach name [lsort -dictionary [array names planned]] {
  if {[$block findBTerm $name] eq "NULL"} {
    violation "port $name of the pin plan is missing"
  }
}
puts "check_top_floorplan: $pin_count signal pins against the pin plan"
checked "pin edges, layers, tracks and positions"

# Tracks
# Every routing layer carries one grid each way at its pitch, starting half a pitch in, over the whole die.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    violation "layer [$layer getName] has no tracks"
    continue
  }
  foreach axis {X Y} extent [list $die_width $die_height] {
    set step [$layer getPitch$axis]
    if {[$grid getNumGridPatterns$axis] != 1} {
      violation "layer [$layer getName] has [$grid getNumGridPatterns$axis] $axis track patterns, planned one"
      continue
    }
    lassign [$grid getGridPattern$axis 0] origin count pattern_step
    set last [expr {$origin + ($count - 1) * $pattern_step}]
    if {$pattern_step != $step || $origin != $step / 2 || $last > $extent || $extent - $last > $step} {
      violation "layer [$layer getName] $axis tracks from [um $origin] every [um $pattern_step] um ($count), planned every [um $step] um from [um [expr {$step / 2}]] over [um $extent] um"
    }
  }
}
checked tracks

# Placement blockages
# Soft blockages cover the two row channels, the column gaps of rows 2 and 3, the south strip, the
# channels between the partitions and the eight rows along the partitions' top edge, and there are no
# others.
set planned_blockages {}
foreach row_index {1 2} {
  set above [expr {$row_index + 1}]
  set field_west [expr {min($sram_x($row_index,west), $sram_x($above,west))}]
  set field_east [expr {max($sram_x($row_index,east), $sram_x($above,east)) + $sram_width}]
  lappend planned_blockages [list "row channel $row_index" [list $field_west $row_top($row_index) $field_east [expr {$row_top($above) - $sram_height}]]]
}
foreach slot {west middle} next {middle east} {
  set gap_west [expr {$slot_x($slot) + $sram_width}]
  lappend planned_blockages [list "column gap between the $slot and $next slots" [list $gap_west [expr {$row_top(2) - $sram_height}] [expr {$gap_west + $gap_sites * $site}] $row_top(3)]]
}
set planned_row_west [expr {$first_site * $site}]
set planned_row_east [expr {($first_site + $row_sites) * $site}]
lappend planned_blockages [list "south strip" [list $planned_row_west 0 $planned_row_east $event_bottom]]
lappend planned_blockages [list "strip along the partitions' top edge" [list $planned_row_west $event_top $planned_row_east [expr {$event_top + 8 * $row}]]]
for {set index 0} {$index < 3} {incr index} {
  set channel_west [expr {($first_site + ($index + 1) * $event_sites + $index * $channel_sites) * $site}]
  lappend planned_blockages [list "partition channel [expr {$index + 1}]" [list $channel_west $event_bottom [expr {$channel_west + $channel_sites * $site}] $event_top]]
}
set found_blockages {}
foreach blockage [$block getBlockages] {
  set box [box_of $blockage]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  if {[$blockage getInstance] ne "NULL"} {
    set kind "instance"
  }
  lappend found_blockages [list $kind $box]
}
foreach entry $planned_blockages {
  lassign $entry label box
  set index [lsearch -exact $found_blockages [list soft $box]]
  if {$index < 0} {
    violation "no soft blockage over the $label, planned [point {*}[lrange $box 0 1]] to [point {*}[lrange $box 2 3]]"
  } else {
    set found_blockages [lreplace $found_blockages $index $index]
  }
}
foreach entry $found_blockages {
  lassign $entry kind box
  violation "unplanned $kind blockage [point {*}[lrange $box 0 1]] to [point {*}[lrange $box 2 3]]"
}
checked "placement blockages"

# Rows and cells around the macros
# Rows stop one row and six sites clear of every macro, and no placed cell stands in that margin.
set macro_halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x_low y_low x_high y_high
    lappend macro_halos [list [$inst getName] [list [expr {$x_low - 6 * $site}] [expr {$y_low - $row}] [expr {$x_high + 6 * $site}] [expr {$y_high + $row}]]]
  }
}
set row_count 0
set rows_in_halo 0
foreach row_object [$block getRows] {
  incr row_count
  set box [box_of $row_object]
  foreach entry $macro_halos {
    lassign $entry name halo
    if {[overlaps $box $halo]} {
      incr rows_in_halo
      if {$rows_in_halo <= 20} {
        violation "row [$row_object getName] at [point {*}[lrange $box 0 1]] reaches into the keep-out around $name"
      }
    }
  }
}
if {$rows_in_halo > 20} {
  violation "$rows_in_halo rows in all reach into the keep-outs around the macros"
}
if {!$row_count} {
  violation "the design has no rows"
}
set cells_in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [box_of $inst]
  foreach entry $macro_halos {
    lassign $entry name halo
    if {[overlaps $box $halo]} {
      incr cells_in_halo
      if {$cells_in_halo <= 20} {
        violation "cell [$inst getName] at [point {*}[lrange $box 0 1]] stands in the keep-out around $name"
      }
    }
  }
}
if {$cells_in_halo > 20} {
  violation "$cells_in_halo cells in all stand in the keep-outs around the macros"
}
checked "row and cell keep-outs around the macros"

# Routing layers
# The top routes on met1 to met5, its limit's top layer. The partition routes on met1 to met4, so its
# abstract has pins on met4 at most, blocks met1 to met4 and leaves met5 to the top.
proc limit_top_layer {path} {
  if {![file exists $path]} {
    error "no limits file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> layer]} {
    error "$path states no top_layer"
  }
  return $layer
}
set top_layer [limit_top_layer signoff/tsq_top.limits.toml]
set event_layer [limit_top_layer signoff/tsq_event.limits.toml]
if {$max_routing_layer ne $top_layer} {
  violation "the top's flow setting max_routing_layer is $max_routing_layer, its limit's top layer $top_layer"
}
if {$min_routing_layer ne "met1"} {
  violation "flow setting min_routing_layer is $min_routing_layer, planned met1"
}
if {$partition_routing_layer ne $event_layer} {
  violation "the partition's flow setting max_routing_layer is $partition_routing_layer, its limit's top layer $event_layer"
}
set event_level [[$tech findLayer $event_layer] getRoutingLevel]
foreach mterm [$event_cell getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $event_level} {
        violation "partition pin [$mterm getName] has a shape on [$layer getName], above $event_layer"
      }
    }
  }
}
array set blocked {}
foreach shape [$event_cell getObstructions] {
  set layer [$shape getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] > $event_level} {
    violation "partition abstract blocks [$layer getName], above $event_layer"
  }
  set blocked([$layer getName]) 1
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $event_level \
      && ![info exists blocked([$layer getName])]} {
    violation "partition abstract leaves [$layer getName] open to the top"
  }
}
checked "routing layers of both levels"

# Shapes of a routed net: layer name, box, and the via's bottom and top layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] $box [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}

# Power grid keep-outs
# The top's met4 straps keep 0.5 um from the partitions' sides, 2 um from their south edge and 5 um from
# their north edge, and 2 um from the SRAMs' sides and 10 um from their north and south edges. The grid
# itself is met1 rails, met4 straps and met5 straps.
proc edge_clearance {strap macro} {
  lassign $strap x_low y_low x_high y_high
  lassign $macro macro_x_low macro_y_low macro_x_high macro_y_high
  set beside_x [expr {$x_low < $macro_x_high && $x_high > $macro_x_low}]
  set beside_y [expr {$y_low < $macro_y_high && $y_high > $macro_y_low}]
  if {$beside_x && $y_high <= $macro_y_low} {
    return [list south [expr {$macro_y_low - $y_high}]]
  } elseif {$beside_x && $y_low >= $macro_y_high} {
    return [list north [expr {$y_low - $macro_y_high}]]
  } elseif {$beside_y && $x_high <= $macro_x_low} {
    return [list west [expr {$macro_x_low - $x_high}]]
  } elseif {$beside_y && $x_low >= $macro_x_high} {
    return [list east [expr {$x_low - $macro_x_high}]]
  } elseif {$beside_x && $beside_y} {
    return [list over 0]
  }
  return {}
}

if {$stage eq "routed"} {
  set strap_keepouts {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $event_master} {
      lappend strap_keepouts [list [$inst getName] [box_of $inst] [dict create west [dbu 0.5] south [dbu 2.0] east [dbu 0.5] north [dbu 5.0] over 1]]
    } elseif {$master_name eq $sram_master} {
      lappend strap_keepouts [list [$inst getName] [box_of $inst] [dict create west [dbu 2.0] south [dbu 10.0] east [dbu 2.0] north [dbu 10.0] over 1]]
    }
  }
  set fill_limit [dbu 2.0]
  foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      violation "supply net $net_name has no grid"
      continue
    }
    set layers {}
    set fills 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lassign [rect $box] x_low y_low x_high y_high

        # The via stacks from the rails to the met4 straps carry small met2 and met3 fill shapes.
        if {$layer in {met2 met3} && [$box getWireShapeType] eq "DRCFILL" \
            && $x_high - $x_low <= $fill_limit && $y_high - $y_low <= $fill_limit} {
          incr fills
          continue
        }
        lappend layers $layer
        if {$layer ni {met1 met4 met5}} {
          violation "supply net $net_name has a [$box getWireShapeType] shape on $layer at [point $x_low $y_low], planned met1, met4 and met5"
        }
        if {$layer ne "met4"} {
          continue
        }
        foreach entry $strap_keepouts {
          lassign $entry name macro planned_clearance
          set clearance [edge_clearance [rect $box] $macro]
          if {![llength $clearance]} {
            continue
          }
          lassign $clearance side distance
          if {$distance < [dict get $planned_clearance $side]} {
            violation "supply net $net_name met4 strap x [um $x_low] to [um $x_high], y [um $y_low] to [um $y_high] is [um $distance] um from the $side edge of $name, planned [um [dict get $planned_clearance $side]] um"
          }
        }
      }
    }
    foreach layer {met1 met4 met5} {
      if {$layer ni $layers} {
        violation "supply net $net_name has no shapes on $layer"
      }
    }
    puts "check_top_floorplan: supply net $net_name on [join [lsort -unique $layers] {, }], with $fills met2 and met3 fill shapes in via stacks"
  }
  checked "power grid layers and strap keep-outs"
}

# H-tree
# The tree runs from smp_clk through the root, the center buffer, the west and east pair buffers and the
# tap stages to exactly one partition clock pin each. The trunk, center and pair nets are drawn wires on
# met4 and met5. A pin is reached by a stack of contacts to met3 and a met3 jog that stays within 2 um of
# the pin's cell, and nothing but met5 crosses a partition.
set htree_cells {clock_htree_root clock_htree_center clock_htree_west clock_htree_east}
if {$stage eq "floorplan"} {
  set clock_net [[$block findBTerm smp_clk] getNet]
  foreach name $events {
    set pin [[$block findInst $name] findITerm smp_clk]
    if {$pin ne "NULL" && $pin ne "" && [$pin getNet] ne $clock_net} {
      violation "partition $name clock pin is not on the smp_clk net"
    }
  }
  checked "partition clock pins on smp_clk"
} else {
  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    return $drivers
  }

  proc group_of {index} {
    upvar #0 groups groups
    while {[lindex $groups $index] != $index} {
      set index [lindex $groups $index]
    }
    return $index
  }

  proc is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
  }

  # Drawn nets
  set drawn {}
  foreach name $htree_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      violation "H-tree cell $name is missing"
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      violation "H-tree cell $name drives no net"
      continue
    }
    lappend drawn [$output getNet]
  }

  set channel_west 0
  set channel_east 0
  if {[llength $boxes] == 4} {
    set channel_west [lindex $boxes 1 2]
    set channel_east [lindex $boxes 2 0]
  }
  set partition_boxes [lmap name $events {box_of [$block findInst $name]}]
  set jog_margin [dbu 2.0]
  foreach net $drawn {
    set net_name [$net getName]
    if {[$net getWireType] ne "FIXED"} {
      violation "H-tree net $net_name is [$net getWireType], planned drawn FIXED wires"
    }
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
      violation "H-tree net $net_name has no wires"
      continue
    }

    # Stacks at the pins
    set stacks {}
    foreach iterm [$net getITerms] {
      set landed 0
      foreach shape $shapes {
        lassign $shape kind name box
        if {$kind eq "via" && $name eq "L1M1_PR"} {
          lassign $box x_low y_low x_high y_high
          set via_point [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
          if {[touches [concat $via_point $via_point] [box_of $iterm]]} {
            lappend stacks [list $via_point [box_of [$iterm getInst]]]
            set landed 1
          }
        }
      }
      if {!$landed} {
        violation "H-tree net $net_name has no contact on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }

    # Layers
    set layers {}
    foreach shape $shapes {
      lassign $shape kind name box
      lassign $box x_low y_low x_high y_high
      set middle [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
      lappend layers $name
      if {!($kind eq "wire" && $name eq "met5")} {
        foreach partition $partition_boxes {
          if {[overlaps $box $partition]} {
            violation "H-tree net $net_name has $kind $name over a partition at [point {*}$middle]"
          }
        }
      }
      if {($kind eq "wire" && $name in {met4 met5}) || ($kind eq "via" && $name in {M3M4_PR M4M5_PR})} {
        continue
      }
      set at_pin 0
      foreach stack $stacks {
        lassign $stack stack_point cell
        lassign $cell cell_x_low cell_y_low cell_x_high cell_y_high
        set reach [list [expr {$cell_x_low - $jog_margin}] $cell_y_low [expr {$cell_x_high + $jog_margin}] $cell_y_high]
        if {$kind eq "via" && $name in {L1M1_PR M1M2_PR M2M3_PR} && [touches [concat $stack_point $stack_point] $box]} {
          set at_pin 1
        }
        if {$kind eq "wire" && $name eq "met3" && [touches [concat $stack_point $stack_point] $box] \
            && $x_low >= [lindex $reach 0] && $x_high <= [lindex $reach 2]} {
          set at_pin 1
        }
      }
      if {!$at_pin} {
        violation "H-tree net $net_name has $kind $name at [point {*}$middle] outside met4 and met5 and away from a pin's stack"
      }
    }

    # Connection of every shape and pin
    set nodes {}
    foreach shape $shapes {
      lassign $shape kind name box bottom top
      if {$kind eq "via"} {
        lappend nodes [list $bottom $box] [list $top $box]
      } else {
        lappend nodes [list $name $box]
      }
    }
    set groups {}
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      lappend groups $index
    }
    set index 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lset groups $index+1 $index
        incr index 2
      } else {
        incr index
      }
    }
    for {set first 0} {$first < [llength $nodes]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
        lassign [lindex $nodes $first] first_layer first_box
        lassign [lindex $nodes $second] second_layer second_box
        if {$first_layer eq $second_layer && [touches $first_box $second_box]} {
          set first_group [group_of $first]
          set second_group [group_of $second]
          if {$first_group != $second_group} {
            lset groups $second_group $first_group
          }
        }
      }
    }
    set roots {}
    for {set index 0} {$index < [llength $nodes]} {incr index} {
      lappend roots [group_of $index]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      violation "H-tree net $net_name is drawn in [llength $roots] unconnected pieces"
    }
    puts "check_top_floorplan: H-tree net $net_name, [llength $shapes] shapes, [llength [$net getITerms]] pins, [join [lsort -unique $layers] {, }]"
  }

  # Trunk in the center channel
  set root [$block findInst clock_htree_root]
  if {$root ne "NULL"} {
    set trunk [[output_iterm $root] getNet]
    foreach shape [wire_shapes $trunk] {
      lassign $shape kind name box
      if {$kind eq "wire" && $name eq "met4" && ([lindex $box 0] < $channel_west || [lindex $box 2] > $channel_east)} {
        violation "H-tree trunk has met4 at x [um [lindex $box 0]] outside the center channel [um $channel_west] to [um $channel_east]"
      }
    }
  }

  # From the clock pin to one tap per partition
  set clock_net [[$block findBTerm smp_clk] getNet]
  set clock_loads [lmap iterm [$clock_net getITerms] {[$iterm getInst] getName}]
  if {$clock_loads ne {clock_htree_root}} {
    violation "smp_clk drives '$clock_loads', planned the H-tree root alone"
  }
  set tree_nets [dict create]
  array set tap_of {}
  array set chain_of {}
  set pair_nets {}
  foreach name $events {
    set pin [[$block findInst $name] findITerm smp_clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      violation "partition $name clock pin is unconnected"
      continue
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $pin} {
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $others]} {
      violation "partition $name shares its clock net [$net getName] with [join $others {, }]"
    }
    set chain {}
    set reached 0
    for {set depth 0} {$depth < 32} {incr depth} {
      dict set tree_nets $net 1
      if {[llength [$net getBTerms]]} {
        set reached [expr {[$net getBTerms] eq [list [$block findBTerm smp_clk]]}]
        break
      }
      set drivers [driver_of $net]
      if {[llength $drivers] != 1} {
        break
      }
      set inst [[lindex $drivers 0] getInst]
      if {![is_buffer $inst]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      if {[$inst getName] in {clock_htree_west clock_htree_east}} {
        lappend pair_nets $name [[output_iterm $inst] getNet]
      }
    }
    set names [lmap inst $chain {$inst getName}]
    if {!$reached} {
      violation "partition $name clock pin does not reach smp_clk through buffers ([join $names { < }])"
      continue
    }
    foreach cell {clock_htree_root clock_htree_center} {
      if {$cell ni $names} {
        violation "partition $name is clocked around $cell ([join $names { < }])"
      }
    }
    set tap [lindex $names 0]
    if {[info exists tap_of($tap)]} {
      violation "partitions $tap_of($tap) and $name share the tap $tap"
    }
    set tap_of($tap) $name
    set chain_of($name) [lmap inst $chain {[$inst getMaster] getName}]
    puts "check_top_floorplan: $name clocked through [llength $chain] stages, tap $tap"
  }
  set stages [lsort -unique [lmap name [array names chain_of] {set chain_of($name)}]]
  if {[llength $stages] > 1} {
    violation "the partitions' clock paths differ in their cells"
  }
  # The router's stubs of the tree: pin to root, pads and taps to the partition pins
  set stub_layers {}
  dict for {net unused} $tree_nets {
    if {$net in $drawn} {
      continue
    }
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
      violation "clock tree net [$net getName] has no wires"
    }
    foreach shape $shapes {
      lassign $shape kind name box
      lappend stub_layers $name
      if {$kind eq "wire" && $name eq "met5"} {
        continue
      }
      foreach partition $partition_boxes {
        if {[overlaps $box $partition]} {
          violation "clock tree net [$net getName] has $kind $name over a partition at [point [lindex $box 0] [lindex $box 1]]"
        }
      }
    }
  }
  puts "check_top_floorplan: [expr {[dict size $tree_nets] - [llength $drawn]}] routed stubs of the tree (pin to root, pads, taps) on [join [lsort -unique $stub_layers] {, }]"

  array set pair {}
  foreach {name net} $pair_nets {
    set pair($name) $net
  }
  if {[array size pair] != 4} {
    violation "[array size pair] partitions are clocked through a pair buffer, planned 4"
  } elseif {$pair(u_event0) ne $pair(u_event1) || $pair(u_event2) ne $pair(u_event3) || $pair(u_event0) eq $pair(u_event2)} {
    violation "the pair buffers do not serve u_event0 with u_event1 and u_event2 with u_event3"
  }
  foreach {name net} $pair_nets {
    if {$net ni $drawn} {
      violation "pair net [$net getName] of $name is not among the drawn H-tree nets"
    }
  }
  checked "H-tree wires, layers and taps"
}

# Summary
set all_items {outline {partition slots and orientations} {partition region and channel widths}
  {SRAM slots and orientations} {pin edges, layers, tracks and positions} tracks {placement blockages}
  {row and cell keep-outs around the macros} {routing layers of both levels}
  {power grid layers and strap keep-outs} {H-tree wires, layers and taps}}
puts "check_top_floorplan: checked at the $stage stage: [join $checked {; }]"
set left [lmap item $all_items {expr {$item in $checked ? [continue] : $item}}]
if {[llength $left]} {
  puts "check_top_floorplan: not at the $stage stage, checked on the routed database: [join $left {; }]"
}
if {[llength $violations]} {
  puts "check_top_floorplan: FAIL, [llength $violations] violations"
  exit 1
}
puts "check_top_floorplan: PASS"
