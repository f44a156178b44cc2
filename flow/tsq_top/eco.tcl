# ECO on the routed top: the last slew, setup and hold repair, routed again in place around the clock nets
source flow/common/session.tcl
source flow/tsq_top/settings.tcl

# Rounds
# The Makefile runs this script four times, with the switches below. The first round starts from the route
# stage's named database: it routes the detoured nets again and splits the slow clock nets (clock_clone.tcl),
# with no balance and no repair. The second starts from the first's routed and extracted result, so that
# the balance and the repair read every net that they do not change on extracted parasitics: in run
# top-route-8d, whose single round balanced, repaired and routed again about 10,000 nets on placement
# estimates, the routed config read path came out 0.30 ns worse than the repair had read it. The third
# starts from the second's extracted result and repairs setup and hold, with useful skew and buffers for
# the slew misses of the nets that the second routed again, but neither balances nor repairs slew: the
# second round's repair reads its balance stages on estimates, so that in run top-route-8h a hold path
# read +0.059 ns ended at -0.067 ns at ff, and in run release-6 the config read path read +0.078 ns at ss
# ended at -0.238 ns; and a partition input net that the second round routed again came out at 0.90 ns
# of slew at ss against 0.35 ns before (top-route-8h). The fourth starts from the third's extracted result
# and buffers the last slew misses and antenna pins alone (routed_slew.tcl), and splits each clock net
# still over the slew limit (clock_clone.tcl), whatever the rounds before did to it. Each round
# writes its reports under its own prefix, and the balance's padding stages under a pass number (the tree
# stage's are pass 0 and 1).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_1_named"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_2_eco"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set balance_pass [expr {[info exists ::env(ECO_BALANCE_PASS)] ? $::env(ECO_BALANCE_PASS) : 2}]
set clock_clones [expr {[info exists ::env(ECO_CLOCK_CLONES)] && $::env(ECO_CLOCK_CLONES)}]
# ECO_CLONE_PASS numbers the copies of a round that splits clock nets (clock_clone.tcl); ECO_CLOCK_DETOURS=1
# routes the detoured clock nets again, which only the first round does
set clone_pass [expr {[info exists ::env(ECO_CLONE_PASS)] ? $::env(ECO_CLONE_PASS) : 3}]
set clock_detours [expr {[info exists ::env(ECO_CLOCK_DETOURS)] && $::env(ECO_CLOCK_DETOURS)}]
set eco_balance [expr {![info exists ::env(ECO_BALANCE)] || $::env(ECO_BALANCE)}]
# ECO_REPAIR: 1 for the slew, setup and hold repair, timing for the setup and hold repair without the slew
# repair, hold for the hold repair alone, 0 for none
set eco_repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
if {$eco_repair_mode ni {0 1 timing hold}} {
  error "ECO_REPAIR is $eco_repair_mode, not 0, 1, timing or hold"
}
set eco_repair [expr {$eco_repair_mode eq "1"}]
set eco_setup_repair [expr {$eco_repair_mode in {1 timing}}]
set eco_hold_repair [expr {$eco_repair_mode ne "0"}]
set useful_skew [expr {[info exists ::env(ECO_USEFUL_SKEW)] && $::env(ECO_USEFUL_SKEW)}]
set routed_slew [expr {[info exists ::env(ECO_ROUTED_SLEW)] && $::env(ECO_ROUTED_SLEW)}]

start_top_repair_session
load_checkpoint $eco_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# Placement estimates go in under the extracted parasitics, so that a net that the repair adds or
# changes gets an estimate of its wire instead of none. Every routed net keeps its extracted values.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [spef_file $eco_input $corner]
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set test_controls [get_ports {scan_en test_mode}]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Setup and hold slack at each corner, in the functional mode
proc corner_slacks {} {
  set slacks [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set slacks ${check}_wns_ns_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      dict set slacks ${check}_tns_ns_$corner [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $slacks
}

set slacks_before [corner_slacks]
puts "eco: as routed, $slacks_before"

# Cells as routed
set routed [dict create]
set routed_status [dict create]
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
  dict set routed [$inst getName] [list [[$inst getMaster] getName] $nets]
  dict set routed_status [$inst getName] [$inst getPlacementStatus]
}

# Parasitics of nets routed again
# read_spef puts a net's extracted values over its estimate, and est::estimate_parasitic_net called after
# it leaves them in place: on top-route-8's database the late clock arrivals below two detoured clock nets
# were the same before and after it, and in run top-route-8b the balance, which relied on it, misjudged
# the units below those nets by 0.33 ns. So every net is estimated from placement first, and then each
# corner's extracted parasitics are read from a run-time copy of its SPEF without the nets that this stage
# routes again. SPEF escapes the dots of a name.
# A pin's location: its own shapes on a macro or partition, whose origin and centre can lie hundreds of um
# away from the pin; the centre of its cell otherwise
proc eco_pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_extracted_parasitics {names} {
  set skip [dict create]
  foreach name $names {
    dict set skip [string map {. \\.} $name] 1
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set source [spef_file $::eco_input $corner]
    set target $::build_dir/$::eco_input.${::eco_prefix}_estimates.$::corner_lib($corner).spef
    set in [open $source r]
    set out [open $target w]
    puts $out "// Generated by flow/tsq_top/eco.tcl from $source, without the nets that the ECO stage routes again"
    set indices [dict create]
    set dropped [dict create]
    set skipping 0
    while {[gets $in line] >= 0} {
      if {$skipping} {
        if {[string trim $line] eq "*END"} {
          set skipping 0
        }
        continue
      }
      if {[string match {\*D_NET *} $line]} {
        set index [lindex [split $line " "] 1]
        if {[dict exists $indices $index]} {
          set skipping 1
          dict set dropped [dict get $indices $index] 1
          continue
        }
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $skip $name]} {
        dict set indices $index $name
      }
      puts $out $line
    }
    close $in
    close $out
    # A padding stage's net has its cell's name, so a name can stand twice in the name map, once for the
    # instance, which has no D_NET. A name counts as left out when the D_NET of one of its indices was; one
    # that was not must stand once and be a cell's, that of a stage whose new net has no extracted values.
    if {$skipping} {
      error "$source: a D_NET without its *END"
    }
    set index_counts [dict create]
    foreach name [dict values $indices] {
      dict incr index_counts $name
    }
    dict for {name count} $index_counts {
      if {![dict exists $dropped $name] && ($count > 1 || [$::block findInst [string map {\\. .} $name]] eq "NULL")} {
        error "$source: net $name has no D_NET to leave out"
      }
    }
    puts "eco: $::corner_lib($corner): [dict size $dropped] of [dict size $skip] nets left out of the extracted parasitics, the rest are new"
    read_spef -corner $corner $target
  }
  puts "eco: extracted parasitics read again, [llength $names] nets left on their estimates"
}

# Detours
# The route stage's global router takes some nets far round the crowded top of band A (run top-route-8:
# a clock net of 477 um between its pins on 2,436 um of wire, and the worst slew of the design on a signal
# net of 2,754 um for 557 um). detours.py lists the nets routed over twice their pins' half perimeter plus
# 100 um. Each loses its wire here and is routed again with the rest of the ECO's changes.
# The incremental global route takes a net again only when its pins have changed between its start and
# its end: a destroyed wire does not count, nor does a pin disconnected and connected again in between
# (a trial on top-route-8's database left the signal nets that it probed on their old guides). So one pin of each
# net is disconnected ahead of the start and connected again after it. Until it is routed, the net carries
# a placement estimate, which the clock balance and the repair read.
#
# Only the first round routes detoured clock nets again, ahead of the second round's balance. Every later
# round keeps them on their routed wires, which it reads on extracted parasitics: the router takes them
# round again, and an estimate reads them short; a clock net that a later round routed again would reach
# the end of the stage with no balance after it, and in run antenna-1 the fourth round routed
# clknet_4_1__leaf_clock_top_branch_regs again (601 um between its pins) and took its loads from 0.53 to
# 0.67 ns of slew at ss. The last round splits a clock net over the slew limit instead (clock_clone.tcl). In run
# top-route-8h the second round routed clknet_4_11__leaf_clock_top_branch_regs again (553 um between its
# pins, 1,351 um of wire after the first round), the balance read the two leaves below it 0.46 ns early on
# its estimate and gave each two stages, the net came back as long, and those leaves ended 0.47 ns after
# the common arrival, with the hold misses at ff on the paths into them.
#
# A detoured signal net reads short on its estimate until it is routed again, and it comes back as long
# where its pins lie on opposite sides of an SRAM: in run release-2 the nets _02623_ and net26980, which
# cross bank1_col0 and bank0_col0, were detoured in all three rounds, came back at 1,124 and 1,151 um of
# wire, and ended at 0.58 and 0.50 ns of slew at ss, unseen by the routed-slew step. So in a round with that
# step each detoured signal net's slew is read here on its extracted parasitics, before its wire goes.
set detour_nets [dict create]
set detour_slews [dict create]
set detour_driver_slews [dict create]
set detour_pins {}
set kept_clock_detours {}
set channel [open $report_dir/${eco_prefix}_detours.txt r]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] name kind
  if {$kind eq "CLOCK" && !$clock_detours} {
    lappend kept_clock_detours $name
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "detoured net $name not found with a wire"
  }
  if {$routed_slew && $kind eq "SIGNAL"} {
    set worst 0.0
    set driver_slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, $slew)}]
      } elseif {[$iterm isOutputSignal]} {
        set driver_slew $slew
      }
    }
    dict set detour_slews $name $worst
    dict set detour_driver_slews $name $driver_slew
  }
  odb::dbWire_destroy [$net getWire]
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  lappend detour_pins $iterm $net
  dict set detour_nets $name $kind
}
close $channel

# Global route of the changes
# The incremental global route routes again only the nets that change after its start, so it starts
# ahead of the clock balance. It routes them against the usage of all other nets as routed, on every
# track: the route stage's layer adjustments hold room for the detailed router among nets that are not
# yet routed, and here they sent the detoured nets round again. In trials on top-route-8's database, the
# detoured nets' guides came out 25% longer than as routed with the route stage's adjustments (110,193 um
# of guide before, 137,287 after), and 12% shorter with none (96,844), where the worst slew's net went
# from 3,312 um of guide to 1,083. The adjustments take effect only at the start.
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

foreach {iterm net} $detour_pins {
  $iterm connect $net
}
puts "eco: [dict size $detour_nets] detoured nets to route again, [llength $kept_clock_detours] detoured clock nets kept as routed"

# Pins marked violated in a check_antennas report, as {net instance pin}
proc violated_antenna_pins {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set pins [dict create]
  set net ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst mterm]} {
      set pin [list $net $inst $mterm]
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        error "$path: a violation outside a pin: $line"
      }
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc find_by_escaped_name {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    set found [$::block find$kind [string map {\\ {}} $name]]
  }
  if {$found eq "NULL"} {
    error "antenna report names $kind $name, which is not in the design"
  }
  return $found
}

# Clock nets over the slew limit, in the first round, read on the route stage's extracted parasitics; see
# clock_clone.tcl. Signal nets over it on their routed wire, in the second round; see routed_slew.tcl. Like
# the balance, both come after the start of the incremental global route.
# Tie cells against a neighbour inside their padding
# The route stage's antenna rounds place diodes with repair_antennas, which does not keep the tie cells'
# padding: in run release-6 diodes stood against the conb_1 cells u_buffer.u_bank0_col3.u_macro_73 and
# u_buffer.u_bank1_col2.u_macro_86, and the first legalization of the first round stopped on the padding
# check (DPL-0033). Each tie cell with another cell within one site of its sides is legalized again here,
# with every other cell held, after the start of the incremental global route, which then routes its net
# again; its nets are routed again in detail with the round's other changes.
set tie_site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend row_cells [[$inst getBBox] yMin] $inst
  }
}
set crowded_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  set box [$inst getBBox]
  foreach other [dict get $row_cells [$box yMin]] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [$box xMin] - $tie_site && [$other_box xMin] < [$box xMax] + $tie_site} {
      lappend crowded_ties $inst
      break
    }
  }
}
if {[llength $crowded_ties]} {
  set tie_statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $crowded_ties $inst] < 0} {
      dict set tie_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $tie_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
puts "eco: [llength $crowded_ties] tie cells legalized again for their padding: [join [lmap inst $crowded_ties {$inst getName}] {, }]"

source flow/common/scan.tcl
source flow/common/clock.tcl
set clone_nets {}
set clone_cells [dict create]
set clone_copies 0
set clone_moves 0
source flow/tsq_top/clock_clone.tcl
set slew_nets {}
if {$routed_slew} {
  source flow/tsq_top/routed_slew.tcl
}
read_extracted_parasitics [lsort -unique [concat [dict keys $detour_nets] $clone_nets $slew_nets]]

# Clock balance
# Stages of the tree's padding go in or out where the routed tree came early or late; see clock_balance.tcl.
source flow/tsq_top/clock_balance.tcl

# Useful skew for the last setup misses, in the second and third rounds; see useful_skew.tcl
set skew_nets {}
set skew_cells [dict create]
if {$useful_skew} {
  source flow/tsq_top/useful_skew.tcl
}

# The balance edits the database outside the repair's journal, and repair then stops on nets whose
# parasitics are out of date (EST-0104, run top-route-8). So the parasitics are estimated again with the
# extracted ones read over them, and each clock net that the balance changed or made is estimated from
# placement once more, since its extracted values belong to its old pins.
if {$balance_added || $balance_removed || [llength $skew_nets]} {
  read_extracted_parasitics [lsort -unique [concat [dict keys $balance_nets] $balance_new_nets [dict keys $detour_nets] $clone_nets $skew_nets]]
}
set rerouted_clock_nets [dict create]
foreach name [concat [dict keys $balance_nets] [dict keys $detour_nets] $clone_nets $skew_nets] {
  dict set rerouted_clock_nets $name 1
}

# Clock nets
# Every net that timing counts in a clock network: the H-tree, the top's and the hclk trees, and the gated
# branches. Their pins and wires are recorded so that the end of the stage can show what changed.
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend shape [$wire getOpcode $index] [$wire getData $index]
  }
  return $shape
}

proc terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

set clock_nets [dict create]
foreach net [get_nets *] {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::is_clock $pin]} {
      set db_net [sta::sta_to_db_net $net]
      dict set clock_nets [$db_net getName] [list $db_net [terminals $db_net] [wire_shape $db_net]]
      break
    }
  }
}

# The repair must leave the clock nets alone. They are held, and so are the cells that sit on clock nets
# alone (buffers, inverters, diodes). A held cell takes no buffer ahead of its inputs (RSZ-3006), so
# registers and clock gates stay free, and their cell families are kept from the repair instead, since
# resizing a register would move its clock pin. Macros have no other sizes.
# The holds end with the repair, because the antenna repair stops on a held net (ODB-0373).
set held_nets {}
set clock_cells [dict create]
set clocked_cells [dict create]
set clocked_families {}
dict for {name record} $clock_nets {
  set net [lindex $record 0]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch true
    lappend held_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set data_pin 0
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && ![dict exists $clock_nets [$other getName]]} {
        set data_pin 1
      }
    }
    set master [$inst getMaster]
    if {!$data_pin} {
      dict set clock_cells [$inst getName] $inst
    } elseif {![$master isBlock]} {
      dict set clocked_cells [$inst getName] [$master getName]
      lappend clocked_families "*/[regsub {_[0-9]+$} [$master getName] {_*}]"
    }
  }
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch true
}
set clocked_families [lsort -unique $clocked_families]
puts "eco: [dict size $clock_nets] clock nets held, with the [dict size $clock_cells] cells on them alone"
puts "eco: [dict size $clocked_cells] registers and clock gates kept at their sizes ($clocked_families)"

# H-tree wires
# The H-tree's nets are fixed wires that htree_route.tcl draws. That script extracts the block to read the
# tree's parasitics, and an extraction rewrites the wires of every routed net, so it is not run again
# here. A copy of each drawn wire, which belongs to no net, is kept instead, and a tool that drops or
# changes an H-tree wire gets it back from the copy.
#
# The route stage's antenna rounds run repair_antennas on the routed design, which destroys the wires of the
# nets that it checks, and a drawn H-tree net can then be left without its wire (run top-route-7: the root
# and center nets, routed by nothing after that). Such nets are drawn again from the plan of htree_route.tcl,
# with its extraction left out for the reason above, and the detailed router below clears what now crosses
# them.
set htree_lost {}
foreach driver_name {clock_htree_root clock_htree_center clock_htree_west clock_htree_east} {
  set net [[[$block findInst $driver_name] findITerm X] getNet]
  if {[$net getWire] eq "NULL" || [$net getWireType] ne "FIXED"} {
    lappend htree_lost [$net getName]
  }
}
if {[llength $htree_lost]} {
  puts "eco: [join $htree_lost {, }] without a drawn wire, the H-tree is drawn again"
  rename extract_parasitics eco_extract_parasitics
  rename write_spef eco_write_spef
  proc extract_parasitics {args} {}
  proc write_spef {args} {}
  source flow/tsq_top/htree_route.tcl
  rename extract_parasitics {}
  rename write_spef {}
  rename eco_extract_parasitics extract_parasitics
  rename eco_write_spef write_spef
  foreach name $htree_lost {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "$name is still without a wire after the H-tree was drawn again"
    }
    dict set clock_nets $name [list $net [terminals $net] [wire_shape $net]]
  }
}
set htree_copies [dict create]
foreach driver_name {clock_htree_root clock_htree_center clock_htree_west clock_htree_east} {
  set net [[[$block findInst $driver_name] findITerm X] getNet]
  if {[$net getWire] eq "NULL" || [$net getWireType] ne "FIXED"} {
    error "[$net getName] has no fixed wire"
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set htree_copies [$net getName] $copy
}

set htree_restored 0
proc restore_htree {} {
  dict for {name copy} $::htree_copies {
    lassign [dict get $::clock_nets $name] net pins shape
    if {[wire_shape $net] eq $shape} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
    $net setWireType FIXED
    incr ::htree_restored
    puts "eco: the wire of $name was put back"
  }
}


# Signal wires set aside
# On a routed design repair_timing estimates every net that it changes from the global route, and a
# merged net after a buffer removal reached one of its six pins there (RSZ-0074). The wires of the signal
# nets are therefore detached for the repair, which then estimates changed nets from placement and keeps
# the extracted parasitics of all others. Each wire goes back to its net if the net still has the same
# pins, and is destroyed otherwise.
set signal_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  dict set signal_wires [$net getName] [list $wire [terminals $net]]
  $wire detach
}
if {[design_is_routed]} {
  error "signal wires still attached, repair would use the global route"
}
puts "eco: [dict size $signal_wires] signal wires set aside"

# Slew, capacitance and fanout repair
# As in the route stage, the test controls are freed so that repair also sees the shift paths, and delay
# cells serve hold repair only.
unset_case_analysis $test_controls
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
set_dont_use $delay_cells
set_dont_use [get_lib_cells $clocked_families]
# The slew margin is 20%: nets that this stage routes again are read on placement estimates, which read
# routed slews low, and in run top-route-8b, at a margin of 10%, ten signal pins ended at 0.50 to 0.62 ns.
if {$eco_repair} {
  repair_design -slew_margin 20 -cap_margin 10
}

# Setup and hold repair
# Removing a buffer merges two nets whose global routes need not meet, and the router then stopped the
# stage with GRT-0703 (run top-route-5c), so setup repair sizes, buffers and clones but removes nothing.
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal
}
unset_dont_use $delay_cells
if {$eco_hold_repair} {
  repair_timing -hold -hold_margin 0.05
}
unset_dont_use [get_lib_cells $clocked_families]
set_case_analysis 0 $test_controls

dict for {name record} $clock_nets {
  lassign $record net pins
  if {[terminals $net] ne $pins} {
    error "repair changed the pins of clock net $name"
  }
}
dict for {name master} $clocked_cells {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    error "repair resized $name, which is on a clock net"
  }
}
foreach net $held_nets {
  $net setDoNotTouch false
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch false
}
set slacks_repaired [corner_slacks]
puts "eco: after repair, $slacks_repaired"

# Signal wires back
# A wire is dropped from its net where the net remains, since destroying a wire without a net draws a
# warning (ODB-0062).
set wires_restored 0
set wires_dropped 0
dict for {name record} $signal_wires {
  lassign $record wire pins
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    $wire attach $net
    if {[terminals $net] eq $pins} {
      incr wires_restored
      continue
    }
  }
  odb::dbWire_destroy $wire
  incr wires_dropped
}
puts "eco: $wires_restored signal wires put back, $wires_dropped dropped with their nets' changes"

# Changes
# A cell is new, resized, or rewired when the repair moved its pins to other nets (pin swaps, buffers
# added or removed beside it).
set added {}
set resized {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $routed $name] master nets
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  } elseif {[lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}] ne $nets} {
    lappend rewired $inst
  }
}
set removed [lmap name [dict keys $routed] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set hold_buffers [llength [lmap inst $added {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]]
proc is_buffer {master} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]
}
set buffers_added [llength [lmap inst $added {expr {[is_buffer [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set buffers_removed [llength [lmap name $removed {expr {[is_buffer [lindex [dict get $routed $name] 0]] ? $name : [continue]}}]]
set channel [open $report_dir/${eco_prefix}_changes.txt w]
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $channel "resized [$inst getName] [lindex [dict get $routed [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach inst $rewired {
  puts $channel "rewired [$inst getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
puts "eco: [llength $added] cells added ($buffers_added buffers, $hold_buffers for hold), [llength $resized] resized, [llength $rewired] rewired, [llength $removed] removed ($buffers_removed buffers)"

# Legalization
# Only new and resized cells may move, but not the clock balance's new stages, which are legal already. A rewired cell keeps its footprint, and every other cell is locked
# until the end of the stage, so that the antenna repair's legalization moves none of them either.
set placed [concat $added $resized]
set placed_names [dict create]
foreach inst $placed {
  dict set placed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $placed_names [$inst getName]] || [dict exists $balance_pad_names [$inst getName]]
      || [dict exists $clone_cells [$inst getName]] || [dict exists $skew_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
connect_supplies

# Routing of the nets that changed
# A new or resized cell can take the access points of its neighbours' pins, and the detailed router then
# stopped on a pin without one (DRT-1231) in the partition's ECO, so the neighbours' nets are routed again
# as well. Clock nets never are. The search for neighbours runs over bins of 20 um.
# ECO_NEIGHBOURS=0 routes only the nets of new, resized and rewired cells again. In run release-2 the
# second round routed 9,305 nets again, most of them neighbours' nets in the crowded middle of band A, and
# its detailed router took 124 minutes there on two to three busy threads; on the same input, trial
# top-route-9 routed 2,971 nets again and converged in 76 minutes with no pin left without an access point.
# A pin that loses its access point is still caught below (DRT-1231) and its net routed again.
set eco_neighbours [expr {[info exists ::env(ECO_NEIGHBOURS)] ? $::env(ECO_NEIGHBOURS) : 1}]
if {$eco_neighbours ni {0 1}} {
  error "ECO_NEIGHBOURS is $eco_neighbours, not 0 or 1"
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_prefix}_congestion.rpt -allow_congestion
restore_htree

set bin_size [expr {20 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
  }
}
set margin [expr {3 * $dbu}]
set neighbours {}
foreach inst [expr {$eco_neighbours ? $placed : {}}] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  for {set column [expr {($x_low - $bin_size) / $bin_size}]} {$column <= $x_high / $bin_size} {incr column} {
    for {set row [expr {($y_low - $bin_size) / $bin_size}]} {$row <= $y_high / $bin_size} {incr row} {
      if {![dict exists $bins [list $column $row]]} {
        continue
      }
      foreach other [dict get $bins [list $column $row]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high
            && [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
          lappend neighbours $other
        }
      }
    }
  }
}
set touched [dict create]
foreach inst [concat $placed $rewired $neighbours $crowded_ties] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $clock_nets [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set no_access_file $report_dir/${eco_prefix}_no_access.txt
set no_access_exit 3
if {[file exists $no_access_file]} {
  set channel [open $no_access_file r]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$no_access_file names net $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
  }
  puts "eco: [llength $listed] nets with a pin that had no access point in an earlier session: [join $listed {, }]"
}
puts "eco: [dict size $touched] nets routed again"

# The router's log is held until it ends, to read a failure from it, so it writes its markers after each
# iteration to files of their own as well, which show how far it got (run top-route-7's ECO router ran for
# over 40 minutes without a line).
# The router can still stop on a pin of an untouched net that has lost its access point (DRT-1231). That
# net's name is added to a list, and the session ends with its own exit code; eco_round.sh then starts the
# round again in a new session, which routes the listed nets again with the touched ones, at most ten
# times. In run repeat-1 the detailed router, started again in the same session after such a stop at 80% of
# its first iteration, kept the 1,172 markers that it had at the stop through all 64 iterations, and the
# passes over the markers' nets did no better. A clock net stops the stage instead, since the ECO leaves
# clock nets as routed.
# The router runs to its own end iteration and up to three antenna rounds follow, as in the route stage.
set iterations [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set drc_report $report_dir/${eco_prefix}_drc.rpt
proc drc_markers {} {
  if {![file exists $::drc_report]} {
    return {0 {}}
  }
  set channel [open $::drc_report r]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline -line {^\s*violation type:.*$} $text]
  set names [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [list [llength $markers] [dict keys $names]]
}

# Markers that the router leaves
# On release-1's routed database the first round's router stopped improving at 666 markers in the middle
# of band A from its tenth iteration on, and ran on to its end iteration unchanged. Destroying the wires
# of the signal nets in those markers (322 nets) and routing them again on their guides took a trial on
# that database to none in 22 minutes. Up to three such passes follow a router that ends with markers, and
# a round that still has markers stops the stage.
proc route_markers_again {} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [drc_markers] count names
    if {$count == 0} {
      return
    }
    set nets {}
    foreach name $names {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "marker names net $name, which is not in the design"
      }
      if {[$net getSigType] eq "SIGNAL" && [$net getWireType] ne "FIXED" && ![dict exists $::clock_nets [$net getName]]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      break
    }
    puts "eco: $count markers left, pass $pass routes their [llength $nets] signal nets again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_in_place
  }
  lassign [drc_markers] count names
  if {$count} {
    error "detailed route left $count markers after routing their nets again"
  }
}

proc route_in_place {} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::drc_report -droute_end_iter $::iterations -verbose 1 \
    -drc_report_iter_step 1} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {!$failed} {
    restore_htree
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error "detailed route: $message"
  }
  set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
  if {[dict exists $::clock_nets [$net getName]]} {
    error "$inst_name/$pin_name on clock net [$net getName] has no access point"
  }
  set channel [open $::no_access_file a]
  puts $channel [$net getName]
  close $channel
  puts "eco: $inst_name/$pin_name has no access point; the round starts again in a new session, with net\
    [$net getName] routed again from the start"
  exit $::no_access_exit
}

route_in_place
route_markers_again

# Antennas
# Diodes that repair_antennas puts on a clock net are taken out again before the route, so that the clock
# nets stay as routed. Their nets stay in the antenna count. Clock nets that the balance changed, and
# detoured ones, are routed again anyway, and keep their diodes. The rounds' own diodes stay on every net,
# since their nets lose their wires in any case: in run repeat-1 the first round's router moved the wire of
# clknet_4_13__leaf_clock_top_branch_regs as it routed the nets round it, the net came out over the antenna
# limit, its diode was taken out in each round, and the fourth round stopped on it.
#
# repair_antennas stopped the stage with a segmentation fault in its diode placement (setDiodeLoc, in
# dbInst::getBBox) on a database with split clock nets (trial top-route-8f), on one net that a clock
# buffer copy drives, in a fresh session as well. The rounds place the diodes here instead: one diode_2 beside
# each pin that check_antennas marks as violated, legalized with every other cell held, its net routed
# again through an incremental global route.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set own_diodes [expr {[info exists ::env(ECO_OWN_DIODES)] && $::env(ECO_OWN_DIODES)}]
set diodes 0
set clock_diodes 0
set own_diode_index 0

proc insert_own_diodes {pins} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set new [dict create]
  set nets [dict create]
  global_route -start_incremental
  foreach item $pins {
    lassign $item net_name inst_name mterm_name
    set net [find_by_escaped_name Net $net_name]
    set inst [find_by_escaped_name Inst $inst_name]
    set name "ANTENNA_${::eco_prefix}_[incr ::own_diode_index]"
    set diode [odb::dbInst_create $::block $master $name]
    # At the pin, not at its cell's origin: a partition's origin is its lower left corner, and in run
    # release-2 the second round's diodes for the pins u_event2/cfg_addr[5] and [6] went there, 480 um
    # below the pins, so that their nets' wires ran down and back and the nets missed the slew limit by
    # up to 0.72 ns.
    set iterm [$inst findITerm [string map {\\ {}} $mterm_name]]
    if {$iterm eq "NULL"} {
      error "antenna report names pin $inst_name/$mterm_name, which is not in the design"
    }
    lassign [eco_pin_location $iterm] x y
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set new $name $diode
    dict set nets [$net getName] $net
  }
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  connect_supplies
  global_route -end_incremental -congestion_report_file $::report_dir/${::eco_prefix}_diode_congestion.rpt -allow_congestion
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $new] diodes placed on [dict size $nets] nets"
}

for {set round 1} {$round <= $antenna_rounds && [check_antennas -report_file $report_dir/${eco_prefix}_antennas.txt]} {incr round} {
  if {$own_diodes} {
    insert_own_diodes [violated_antenna_pins $report_dir/${eco_prefix}_antennas.txt]
  } else {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
  }
  foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] || [dict exists $placed_names [$inst getName]]
        || ![string match *diode* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {!$own_diodes && $net ne "NULL" && [dict exists $clock_nets [$net getName]] && ![dict exists $rerouted_clock_nets [$net getName]]
        && ![string match *_pad${balance_pass}_* [$net getName]]} {
      odb::dbInst_destroy $inst
      incr clock_diodes
    } else {
      dict set placed_names [$inst getName] 1
      incr diodes
    }
  }
  connect_supplies
  route_in_place
  route_markers_again
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_prefix}_antennas.txt]

# Markers and unrouted nets
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}

# Clock wires
# The detailed router repairs a marker by moving whichever net in it is not fixed, clock nets included. A
# wire that starts with a fixed path was left unrouted instead of kept, and rewriting every path of a
# clock wire as fixed would need its patch rectangles, which Tcl cannot read back. Each clock net's wire is
# therefore compared with its routed shape, and the ones that moved are listed for review. The copies of
# the H-tree's wires go back to their nets, which leaves the database no wire without a net.
set clock_rewired {}
dict for {name record} $clock_nets {
  lassign $record net pins shape
  if {[wire_shape $net] ne $shape} {
    lappend clock_rewired $name
  }
}
dict for {name copy} $htree_copies {
  $copy attach [lindex [dict get $clock_nets $name] 0]
}
set channel [open $report_dir/${eco_prefix}_changes.txt a]
foreach name $clock_rewired {
  puts $channel "clock_wire_changed $name"
}
foreach name $htree_lost {
  puts $channel "htree_wire_redrawn $name"
}
close $channel

# Placement status as it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_status $name]} {
    $inst setPlacementStatus [dict get $routed_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set channel [open $report_dir/${eco_prefix}_summary.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "buffers_added $buffers_added"
puts $channel "hold_buffers $hold_buffers"
puts $channel "diodes $diodes"
puts $channel "cells_resized [llength $resized]"
puts $channel "cells_rewired [llength $rewired]"
puts $channel "cells_removed [llength $removed]"
puts $channel "buffers_removed $buffers_removed"
puts $channel "signal_wires_dropped $wires_dropped"
puts $channel "nets_rerouted [dict size $touched]"
puts $channel "clock_nets [dict size $clock_nets]"
puts $channel "clock_wires_changed [llength $clock_rewired]"
puts $channel "clock_diodes_removed $clock_diodes"
puts $channel "htree_wires_restored $htree_restored"
puts $channel "detoured_nets_rerouted [dict size $detour_nets]"
puts $channel "detoured_clock_nets_kept [llength $kept_clock_detours]"
puts $channel "routed_slew_nets_buffered [expr {[llength $slew_nets] / 2}]"
puts $channel "useful_skew_stages [dict size $skew_cells]"
puts $channel "clock_buffers_copied $clone_copies"
puts $channel "clock_buffers_moved $clone_moves"
puts $channel "clock_nets_split_rerouted [llength $clone_nets]"
puts $channel "clock_balance_stages_added $balance_added"
puts $channel "clock_balance_stages_removed $balance_removed"
puts $channel "clock_balance_nets_rerouted [dict size $balance_nets]"
puts $channel "clock_balance_predicted_spread_ns [expr {$predicted eq {} ? {none} : [format %.3f $predicted]}]"
puts $channel "drc_markers $markers"
puts $channel "unrouted_nets $unrouted"
puts $channel "antenna_nets $antenna_nets"
puts $channel "# slack as routed and after repair, on the extracted parasitics of the routed nets"
dict for {key value} $slacks_before {
  puts $channel "$key $value [dict get $slacks_repaired $key]"
}
close $channel
puts "eco: [exec cat $report_dir/${eco_prefix}_summary.txt]"
if {$unrouted} {
  error "$unrouted nets left unrouted"
}

# Net names apart from instance names
# The clock balance names each new stage's output net after the stage, and a parasitics file cannot tell
# such a net from the instance: reading the extracted parasitics of a round that had balanced, the next
# round lost the inner nodes of every padding stage's net that had any (STA-1652, trial top-route-8f),
# and with them the net's values. The names are set apart here as names.tcl sets them apart after the route
# stage, so that the extraction that follows each round writes names that can be read back.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "net $name cannot be renamed to ${name}_net"
    }
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

save_checkpoint $eco_output
