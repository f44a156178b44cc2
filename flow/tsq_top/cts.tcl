# Clock trees of tsq_top: the smp_clk H-tree to the partition taps, the top's own branch, the hclk tree
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/fanout.tcl
source flow/common/clock.tcl
source flow/tsq_top/settings.tcl

start_top_repair_session
load_checkpoint 4_place
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# Clock cells
# Every buffer of the H-tree and of the top's branch is a clkbuf_16, as in the partition, so that both
# sides of the split track each other across corners.
set buffer_cell sky130_fd_sc_hd__clkbuf_16

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# A tree cell at a legal site, centred on x, in the row that holds y. Legalization may still shift it by a
# few sites where the row is full, which moves a tap's arrival by well under a picosecond.
set htree_plan {}
proc place_tree_cell {name master_name x y input_net loads} {
  lappend ::htree_plan $name $x $y
  set master [[ord::get_db] findMaster $master_name]
  set cell [add_clock_cell $master_name $name [list $x $y] $input_net A X $loads]
  set left [expr {round(($x - [$master getWidth] / 2.0) / $::site_step) * $::site_step}]
  set bottom [expr {($y / $::row_step) * $::row_step}]
  set orient ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $bottom && [$box xMin] <= $left && [$box xMax] >= $left + [$master getWidth]} {
      set orient [$row getOrient]
      break
    }
  }
  if {$orient eq ""} {
    error "no row under $name at ([microns $left], [microns $bottom])"
  }
  $cell setOrient $orient
  $cell setLocation $left $bottom
  $cell setPlacementStatus PLACED
  return $cell
}

# H-tree geometry
# The trunk runs from smp_clk up the channel between u_event1 and u_event2 to the center point, a few rows
# above the partitions. The branches run along band A at that height to the middle of each pair, and on to
# a tap straight above each partition's clock pin. Both pairs mirror each other about the center line, so
# every tap is reached through the same cells and the same lengths of wire.
set clock_bterm [$block findBTerm smp_clk]
set clock_net [$clock_bterm getNet]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set events {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $event_master} {
    lappend events $inst
  }
}
if {[llength $events] != 4} {
  error "expected 4 partitions, found [llength $events]"
}
set taps {}
set event_top 0
foreach inst $events {
  set pin [$inst findITerm smp_clk]
  set box [$pin getBBox]
  lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2}] $pin [$inst getName]]
  set event_top [expr {max($event_top, [[$inst getBBox] yMax])}]
}
set taps [lsort -integer -index 0 $taps]
set branch_y [expr {$event_top + 4 * $row_step + $row_step / 2}]
set root_y [expr {$row_step + $row_step / 2}]

# Loads of the top's own branch: everything on smp_clk but the partitions
set top_loads [lmap iterm [input_iterms $clock_net] {expr {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] eq $event_master ? [continue] : $iterm}}]

# Root, trunk and center point
set root [place_tree_cell clock_htree_root $buffer_cell $center_x $root_y $clock_net [input_iterms $clock_net]]
set root_net [[$root findITerm X] getNet]
set center [place_tree_cell clock_htree_center $buffer_cell $center_x $branch_y $root_net [input_iterms $root_net]]
set center_net [[$center findITerm X] getNet]

# Pairs and taps
set tap_cells {}
foreach side {west east} pair [list [lrange $taps 0 1] [lrange $taps 2 3]] {
  set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set pair_loads [lmap tap $pair {lindex $tap 1}]
  set pair_cell [place_tree_cell clock_htree_$side $buffer_cell $pair_x $branch_y $center_net $pair_loads]
  set pair_net [[$pair_cell findITerm X] getNet]
  foreach tap $pair {
    lassign $tap x pin name
    set index [string index $name end]
    lappend tap_cells [place_tree_cell clock_htree_tap$index $buffer_cell $x $branch_y $pair_net [list $pin]]
  }
}

# The top's branch
# The fifth branch leaves the center point beside the two pair branches. Its buffer drives the top's own
# tree, so it sits one row above the center buffer.
set top_branch [place_tree_cell clock_top_branch $buffer_cell $center_x [expr {$branch_y + $row_step}] \
  $center_net $top_loads]
set top_net [[$top_branch findITerm X] getNet]
puts "clock: H-tree root, center, 2 pairs and [llength $tap_cells] taps; the top's branch takes [llength $top_loads] loads"

# SRAM clock pins
# The tree builder puts macro clock pins on a tree of their own, which clocked the SRAMs apart from their
# capture flops. The pins leave the net here and join their capture flops' leaf once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $top_net} {
        error "[$inst getName]/$pin is not on the top's clock branch"
      }
      $iterm disconnect
    }
  }
}

# The top's tree and the hclk tree
# The top's registers are spread thinly over band A, the sequencer slot, the SRAM channels and the north
# band. Groups of a fixed count, as in the partition, gave leaves with 0.6 pF of wire there, so the tree
# builder clusters these sinks by distance. It builds only the nets listed: the top's branch, the hclk
# net and the nets behind the clock gates, which then get trees of their own.
set tree_nets [list [$top_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder moves the driver of a net it builds toward the net's sinks, so the H-tree's cells are
# held while it runs and freed again for legalization.
foreach {name x y} $htree_plan {
  [$block findInst $name] setPlacementStatus FIRM
}
# Where a branch point falls on an SRAM, the builder's own avoidance pulls the buffer back toward its
# parent and leaves a millimetre of wire below it, so the legalizer moves such buffers instead.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $buffer_cell \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 80 \
  -macro_clustering_max_diameter 150 -no_obstruction_aware -apply_ndr none
puts "clock: tree builder on [llength $tree_nets] nets"
foreach {name x y} $htree_plan {
  [$block findInst $name] setPlacementStatus PLACED
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc nearest_leaf {location leaves} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Registers on inner levels
# The builder hangs a few registers straight from a buffer of an inner level, up to 0.4 ns ahead of the
# leaves. Each such register moves to the nearest leaf of the top's tree.
set leaves [lmap inst [$block getInsts] {expr {[string match clkbuf_leaf_*clock_top_branch_regs [$inst getName]] ? $inst : [continue]}}]
if {![llength $leaves]} {
  error "no leaf buffers found on the top's tree"
}
set moved 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match clkbuf_*clock_top_branch_regs [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  set leaf [nearest_leaf [center_of $inst] $leaves]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm X] getNet]
  incr moved
}
puts "clock: $moved registers moved from inner levels to leaves"

# Read capture subtrees
# Each SRAM's read data is valid from the falling edge to just after the next rising edge, so its clk1 and
# the flops that capture its dout1 hang from one read buffer of their own. The 32 flops span about 510 um
# of the SRAM's north edge, and one leaf for all of them gave 183 ps of clock slew at typical, so the read
# buffer drives four leaves of 8 flops each. The leaf nearest clk1 also drives, through one clkbuf_2 beside
# the pin, clk1, so that the SRAM is clocked a little after its capture flops and never before them. The
# write clock clk0, low on the SRAM's west edge, joins the builder's leaf nearest to it.
#
# The read buffer hangs on the input of the builder's buffer that drives the leaf nearest the flops, so
# the flops are as many stages from the root as the builder's leaves. Four leaves hung from the builder's
# buffer itself took its net to 0.64 ns at slow. The read buffer sits at the middle of its flops, in the
# channel: placed beside that builder's buffer, it was one SRAM row away from its flops for three SRAMs,
# and its net detoured around the SRAM and, in part, on met1 and met2, with up to 0.3 pF and 0.68 ns of
# slew at ss (run top-route-5c), which put those SRAMs' clk1 0.3 ns later than the placement estimate.
set read_group_size 8
set index 0
foreach sram $srams {
  set registers [capture_registers $sram]
  if {[llength $registers] != 32} {
    error "[$sram getName]: [llength $registers] read capture flops, expected 32"
  }
  set clock_pins [lmap cell $registers {$cell findITerm CLK}]
  set sibling [nearest_leaf [group_center [located $clock_pins]] $leaves]
  set parent [clock_driver [[$sibling findITerm A] getNet]]
  set read_buffer [add_clock_cell $buffer_cell clock_read_$index [group_center [located $clock_pins]] \
    [[$parent findITerm A] getNet] A X {}]
  set read_net [[$read_buffer findITerm X] getNet]
  set read_leaves {}
  foreach group [split_by_location [located $clock_pins] $read_group_size] {
    lappend read_leaves [add_clock_cell $buffer_cell clock_leaf_read_${index}_[llength $read_leaves] \
      [group_center $group] $read_net A X [lmap item $group {lindex $item 0}]]
  }
  set pin_box [[$sram findITerm clk1] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $row_step}]]
  set read_leaf [nearest_leaf $location $read_leaves]
  set delay [add_clock_cell sky130_fd_sc_hd__clkbuf_2 clock_sram_read_$index $location \
    [[$read_leaf findITerm X] getNet] A X {}]
  [$sram findITerm clk1] connect [[$delay findITerm X] getNet]
  set pin_box [[$sram findITerm clk0] getBBox]
  set write_leaf [nearest_leaf [list [$pin_box xMin] [$pin_box yMin]] $leaves]
  [$sram findITerm clk0] connect [[$write_leaf findITerm X] getNet]
  puts "clock: [$sram getName] read on clock_read_$index beside [$parent getName], clk1 from [$read_leaf getName],\
    write on [$write_leaf getName]"
  incr index
}

# Gated branches
# The builder gives each clock gate's net a tree of its own but does not balance it against the rest, so
# the configuration registers behind the gates came 0.4 ns ahead of the other registers. Each gate gets
# clkbuf_8 stages ahead of its clock pin until its registers are within half a stage of the mean of the
# ungated registers.
proc register_arrivals {clock_net} {
  set arrivals {}
  if {$clock_net eq "NULL"} {
    return $arrivals
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend arrivals [pin_arrival "[$inst getName]/CLK"]
    } elseif {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
      lappend arrivals {*}[register_arrivals [[$inst findITerm X] getNet]]
    }
  }
  return $arrivals
}

# Legalization of the tree
set_placement_padding -masters $tie_cell -left 1 -right 1
connect_supplies
detailed_placement
check_placement -verbose
set tree_cells [lmap inst [$block getInsts] {expr {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]] ? $inst : [continue]}}]
puts "clock: [llength $tree_cells] buffers in the trees"
foreach {name x y} $htree_plan {
  lassign [center_of [$block findInst $name]] placed_x placed_y
  puts [format "clock: %s at (%.2f, %.2f), %.2f um from its plan" $name [microns $placed_x] [microns $placed_y] \
    [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
save_checkpoint 4_cts_tree

# Balance of the split
# The partition's side is the tap plus the partition's own tree, which its timing view carries in every
# arc, and the top's side is its branch. Both are read at the slow corner from the mean arrival at the
# registers. The top's side is expected to be the later one, and any padding goes at the four taps.
# The taps take whole clkbuf_16 stages of about 0.2 ns, so they are padded first, against the latest leaf
# of the top's tree, and the leaves are then padded to the later of that leaf and the partitions' side.
# Padding the leaves first can leave the sides up to half a tap stage apart, 0.09 ns on one placement.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc read_figure {path key} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
    error "$path has no $key"
  }
  return $value
}

proc top_register_latency {} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock smp_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
      continue
    }
    lappend latencies [pin_arrival [get_full_name $pin]]
  }
  return [mean $latencies]
}

proc ungated_latency {} {
  set arrivals {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(clkbuf_leaf_.*clock_top_branch_regs(_split\d)*|clock_leaf_read_\d+_\d+)$} [$inst getName]]} {
      lappend arrivals {*}[register_arrivals [[$inst findITerm X] getNet]]
    }
  }
  return [mean $arrivals]
}

# Slow clock nets
# Behind the configuration clock gates the builder hangs 11 to 15 flops, spread over up to 300 um of the
# sequencer slot, from one clkbuf_16, the largest clock buffer, and the wire alone gave up to 155 ps of
# clock slew at typical. A few of its upper buffers drive a dozen leaves over half a millimetre and went
# over the 0.5 ns slew limit at slow. Every buffer whose registers or SRAM clock pins see more than 0.2 ns
# at slow (about 130 ps at typical), or whose buffer and gate inputs see more than 0.4 ns, has its loads
# split by location between itself and a copy on the same input, so no load changes depth. The H-tree
# keeps its planned cells.
proc sink_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [center_of [$iterm getInst]]
}

proc pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set sink_slew_limit 0.2
set buffer_slew_limit 0.4
set split_nets 0
for {set pass 0} {$pass < 3} {incr pass} {
  sta::worst_slack_cmd max
  set slow_drivers {}
  foreach inst [$block getInsts] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^(clock_htree_|clock_top_branch$)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set slow 0
    foreach iterm [input_iterms $net] {
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      lappend loads $iterm
      set sink [expr {[is_register $load] || [[$load getMaster] getName] eq $sram_master}]
      if {[pin_slew $iterm] > ($sink ? $sink_slew_limit : $buffer_slew_limit)} {
        set slow 1
      }
    }
    if {$slow && [llength $loads] > 1} {
      lappend slow_drivers [list $inst $loads [tcl::mathfunc::max {*}[lmap iterm $loads {pin_slew $iterm}]]]
    }
  }
  if {![llength $slow_drivers]} {
    break
  }
  foreach item $slow_drivers {
    lassign $item driver loads worst
    set located_loads [lmap iterm $loads {concat [list $iterm] [sink_location $iterm]}]
    lassign [split_by_location $located_loads [expr {([llength $loads] + 1) / 2}]] kept moved
    lassign [group_center $kept] x y
    set master [$driver getMaster]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    add_clock_cell [$master getName] "[$driver getName]_split$pass" [group_center $moved] \
      [[$driver findITerm A] getNet] A X [lmap item $moved {lindex $item 0}]
    puts [format "clock: %s split at %.3f ns, %d and %d loads" [$driver getName] $worst [llength $kept] [llength $moved]]
    incr split_nets
  }
  estimate_parasitics -placement
}
puts "clock: $split_nets clock nets split"

# Leaf balance
# The tree builder's leaves beside its trunk in the slot come up to 0.7 ns ahead of those at the far end of
# the north band. Each leaf gets clkbuf_8 stages ahead of its input until it is within half a stage of the
# latest leaf. A read buffer counts as one leaf, at the midpoint of its SRAM's capture flops and clk1, so
# that the clkbuf_2 ahead of clk1 sits in the middle of the window, and its stages go ahead of the read
# buffer, so all four read leaves keep the same delay. Some leaves drive only an SRAM's clk0.
proc leaf_arrival {leaf} {
  set net [[$leaf findITerm X] getNet]
  set arrivals [register_arrivals $net]
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend arrivals [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  if {[regexp {^clock_read_(\d+)$} [$leaf getName] -> index]} {
    return [expr {([mean $arrivals] + [pin_arrival clock_sram_read_$index/X]) / 2}]
  }
  return [mean $arrivals]
}

proc leaf_arrivals {leaves} {
  set measured {}
  foreach leaf $leaves {
    set arrival [leaf_arrival $leaf]
    if {$arrival ne ""} {
      lappend measured $leaf $arrival
    }
  }
  return $measured
}

set leaves [lmap inst [$block getInsts] {expr {[regexp {^(clkbuf_leaf_.*clock_top_branch_regs(_split\d)*|clock_read_\d+)$} [$inst getName]] ? $inst : [continue]}}]
set measured [leaf_arrivals $leaves]
set latest_leaf [tcl::mathfunc::max {*}[dict values $measured]]

set event_latency [read_figure $event_view_dir/tsq_event_clock_$corner_lib(slow).txt latency_mean_ns]
set tap_pins [lmap cell $tap_cells {expr {"[$cell getName]/X"}}]
set event_side [expr {[mean [lmap pin $tap_pins {pin_arrival $pin}]] + $event_latency}]
puts [format "clock: at slow the partitions' registers see %.3f ns (%.3f inside), the top's latest leaf %.3f ns" \
  $event_side $event_latency $latest_leaf]

# Padding at the taps
# One clkbuf_16 at a time goes in ahead of every tap, until the partitions' side is within half a stage
# of the top's latest leaf. The four taps always carry the same cells.
set pads 0
while {$latest_leaf - $event_side > 0.1 && $pads < 8} {
  foreach cell $tap_cells {
    set input [$cell findITerm A]
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + $row_step / 2}]
    set pad [add_clock_cell $buffer_cell "[$cell getName]_pad$pads" [list $x $y] [$input getNet] A X [list $input]]
  }
  incr pads
  estimate_parasitics -placement
  set previous $event_side
  set event_side [expr {[mean [lmap pin $tap_pins {pin_arrival $pin}]] + $event_latency}]
  puts [format "clock: %d pads at each tap, the partitions' side at %.3f ns" $pads $event_side]
  if {$event_side - $previous < 0.05} {
    error "a pad stage added only [format %.3f [expr {$event_side - $previous}]] ns"
  }
}

set leaf_target [expr {max($latest_leaf, $event_side)}]
set leaf_stages 0
for {set pass 0} {$pass < 2} {incr pass} {
  if {$pass} {
    set measured [leaf_arrivals $leaves]
  }
  set added 0
  foreach {leaf arrival} $measured {
    set input [$leaf findITerm A]
    set stages [expr {int(round(($leaf_target - $arrival) / 0.2))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_clock_cell sky130_fd_sc_hd__clkbuf_8 "[$leaf getName]_pad${pass}_$stage" [center_of $leaf] \
        [$input getNet] A X [list $input]
      incr added
    }
  }
  incr leaf_stages $added
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
puts [format "clock: leaves balanced to %.3f ns with %d stages" $leaf_target $leaf_stages]

set target [ungated_latency]
set padded 0
set pad_stages 0
foreach gate [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}] {
  for {set pass 0} {$pass < 2} {incr pass} {
    set arrivals [register_arrivals [[$gate findITerm GCLK] getNet]]
    if {![llength $arrivals]} {
      error "no registers found behind [$gate getName]"
    }
    set stages [expr {int(round(($target - [mean $arrivals]) / 0.2))}]
    if {$stages <= 0} {
      break
    }
    set clock_pin [$gate findITerm CLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
      add_clock_cell sky130_fd_sc_hd__clkbuf_8 "[$gate getName]_pad${pass}_$stage" [center_of $gate] \
        [$clock_pin getNet] A X [list $clock_pin]
      incr pad_stages
    }
    incr padded [expr {$pass == 0}]
    estimate_parasitics -placement
  }
}
puts [format "clock: ungated registers at %.3f ns, %d gates padded with %d stages" $target $padded $pad_stages]
if {$pads || $pad_stages || $leaf_stages || $split_nets} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

set top_latency [top_register_latency]
set event_side [expr {[mean [lmap pin $tap_pins {pin_arrival $pin}]] + $event_latency}]
puts [format "clock: at slow the partitions' registers see %.3f ns, the top's %.3f ns" $event_side $top_latency]
if {$event_side - $top_latency > 0.2} {
  puts [format "clock: the partitions' side is %.3f ns later than the top's, which no pad on the taps can mend" \
    [expr {$event_side - $top_latency}]]
}

# Read capture order
# An estimate at slow on the placement. The read window script checks the routed design at both corners.
set read_margin ""
foreach sram $srams {
  set latest [tcl::mathfunc::max {*}[lmap cell [capture_registers $sram] {pin_arrival "[$cell getName]/CLK"}]]
  set margin [expr {[pin_arrival "[$sram getName]/clk1"] - $latest}]
  puts [format "clock: %s clk1 %.3f ns after its latest capture flop" [$sram getName] $margin]
  set read_margin [expr {$read_margin eq "" ? $margin : min($read_margin, $margin)}]
}

set channel [open $report_dir/cts_balance.txt w]
puts $channel [format "event_internal_latency_ns %.3f" $event_latency]
foreach pin $tap_pins {
  puts $channel [format "tap %s %.3f" $pin [pin_arrival $pin]]
}
puts $channel [format "event_side_ns %.3f" $event_side]
puts $channel [format "top_side_ns %.3f" $top_latency]
puts $channel "pads_per_tap $pads"
puts $channel [format "read_clock_margin_ns %.3f" $read_margin]
close $channel

# Budgets after the tree
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# Timing repair
# Delay cells serve hold repair only, as in the partition. Hold is repaired at both corners at once.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
connect_supplies

# Timing at both corners
estimate_parasitics -placement
set_case_analysis 0 $test_controls
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
puts "cts: setup [slack_ns max] ns, hold [slack_ns min] ns over both corners"
report_design_area

save_checkpoint 4_cts
