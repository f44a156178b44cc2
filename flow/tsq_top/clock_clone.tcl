# Clock nets over the slew limit, split between their buffer and a copy of it, sourced by the ECO stage's
# first round; the second round's clock balance then reads the split tree extracted
#
# The tree stage splits a slow clock net by location on placement estimates (cts.tcl), but routed clock
# nets of the top's register tree came out longer than those estimates: in run top-route-8d the net of
# clkbuf_2_1_0_clock_top_branch_regs_split1 ran to two buffers 475 um north and south of it on 0.361 pF of
# wire, and its clkbuf_16, the largest clock buffer, gave 0.58 ns of slew at its own output at slow against
# the limit of 0.5 ns. The slew there comes from the driver's load, not from the wire's resistance (the
# loads read within 0.01 ns of the output), so it falls with the load.
#
# Each such net is read here on the extracted parasitics of the routed design. A copy of its buffer goes
# in beside it, on the same input net, and takes the loads on one side of it: along the axis on which the
# loads spread further, those below the buffer's coordinate stay and the rest move, or, where all lie on
# one side, the farther half moves. No load changes depth, so the subtree only comes earlier by what its
# lighter driver gains: up to 0.5 ns at ss at the SRAM clock pins in trial top-route-8f, where no balance
# followed and the skew went from 0.523 to 1.089 ns. The balance of the next round reads it on extracted
# parasitics, since placement estimates read the tree's long upper nets up to 0.6 ns early. The copy is not put at its loads'
# centre: the wire from the input net to it would load the parent net, which is slow as well on the same
# database (clknet_1_0_0_clock_top_branch_regs, 0.51 ns). Antenna diodes on the net go with their side and
# are checked again by the ECO's antenna rounds. The H-tree's cells, the top branch buffer and any buffer
# whose input net is a drawn H-tree net keep their nets.
#
# Inputs from the ECO stage: block, report_dir, eco_prefix, the functional SDC in FUNC_SDC.
# Output: clone_nets, the names of every net whose pins changed, which lose their wires.

proc clone_slew_limit {} {
  set channel [open $::env(FUNC_SDC) r]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^set_max_transition (\S+) \[current_design\]$} $text]
  if {[llength $found] != 2} {
    error "$::env(FUNC_SDC) has no single design-wide max transition"
  }
  return [lindex $found 1]
}

proc clone_pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The procedures above serve routed_slew.tcl as well, so this file is always sourced; the copies are made
# only where the round asks for them.
if {!$clock_clones} {
  return
}

# The copies' threshold keeps 10% of the limit, since the nets that they drive are routed again
set clone_limit [clone_slew_limit]
set clone_threshold [expr {0.9 * $clone_limit}]
set clone_nets {}
set clone_cells [dict create]
set clone_report [open $report_dir/${eco_prefix}_clock_clones.txt w]
puts $clone_report "# clock nets split between their buffer and a copy, read at slow on the extracted parasitics"
puts $clone_report "slew_limit_ns $clone_limit"
puts $clone_report "threshold_ns $clone_threshold"

sta::worst_slack_cmd max
set clone_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *__clkbuf_* [$master getName]] || [regexp {^(clock_htree_|clock_top_branch$)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input_net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [input_iterms $net]
  set buffers [lmap iterm $loads {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {[llength $buffers] < 2} {
    continue
  }
  set worst [tcl::mathfunc::max {*}[lmap iterm $loads {clone_pin_slew $iterm}]]
  if {$worst <= $clone_threshold} {
    continue
  }
  if {([$input_net getWire] ne "NULL" && [$input_net getWireType] eq "FIXED") || ([$net getWire] ne "NULL" && [$net getWireType] eq "FIXED")} {
    puts $clone_report [format "kept %s %.3f drawn H-tree net" [$inst getName] $worst]
    continue
  }
  lappend clone_candidates [list $inst $loads $worst]
}

foreach candidate $clone_candidates {
  lassign $candidate inst loads worst
  set master [$inst getMaster]
  set net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  lassign [center_of $inst] x0 y0
  set located [lmap iterm $loads {concat [list $iterm] [iterm_location $iterm]}]
  set xs [lmap item $located {lindex $item 1}]
  set ys [lmap item $located {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set origin [expr {$axis == 1 ? $x0 : $y0}]
  set below [lmap item $located {expr {[lindex $item $axis] < $origin ? [lindex $item 0] : [continue]}}]
  set above [lmap item $located {expr {[lindex $item $axis] >= $origin ? [lindex $item 0] : [continue]}}]
  set count_below [llength [lmap iterm $below {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]]
  set count_above [llength [lmap iterm $above {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]]
  if {$count_below == 0 || $count_above == 0} {
    # All on one side: the farther half moves
    set sorted [lsort -real -index 1 [lmap item $located {list [lindex $item 0] [expr {abs([lindex $item $axis] - $origin)}]}]]
    set half [expr {[llength $sorted] / 2}]
    set below [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
    set above [lmap item [lrange $sorted $half end] {lindex $item 0}]
  }
  set name "[$inst getName]_split3"
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "$name exists already"
  }
  set clone [add_clock_cell [$master getName] $name [list $x0 $y0] $input_net A X $above]
  dict set clone_cells $name 1
  # The new net takes the copy's name, which a parasitics file cannot tell from the instance: the reader
  # took an inner node of such a net for a pin of the copy. It is renamed as names.tcl does.
  set clone_net [[$clone findITerm X] getNet]
  if {[$block findNet ${name}_net] ne "NULL" || ![$clone_net rename ${name}_net]} {
    error "net $name cannot be renamed to ${name}_net"
  }
  foreach changed [list $net $input_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  lappend clone_nets [$net getName] [$input_net getName] ${name}_net
  puts $clone_report [format "split %s %s %.3f ns, %d loads kept, %d moved to %s, axis %s" [$inst getName] \
    [$master getName] $worst [llength $below] [llength $above] $name [expr {$axis == 1 ? "x" : "y"}]]
}
set clone_nets [lsort -unique $clone_nets]
puts $clone_report "copies [dict size $clone_cells]"
puts $clone_report "nets_changed [llength $clone_nets]"
close $clone_report
puts "clones: [dict size $clone_cells] clock buffers copied, [llength $clone_nets] clock nets to route again"

# The copies are legalized here with every other cell held, as the balance does with its stages, and the
# ECO stage holds them from now on.
if {[dict size $clone_cells]} {
  set clone_statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $clone_cells [$inst getName]]} {
      dict set clone_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $clone_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach name [dict keys $clone_cells] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
