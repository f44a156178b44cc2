# Useful skew for the last setup misses, sourced by the ECO stage's second and third rounds ahead of their repair
#
# The configuration read path, from u_config_ctrl.reg_address through the read multiplexer of every
# level's registers to u_config_ctrl.access_read_data, has 11.2 ns of logic at ss; a repair that read all
# other nets extracted reached only +0.027 ns on it, and -0.024 ns once routed (trial top-route-8f). A register
# whose setup slack at ss stays under the repair's setup margin, and whose own outgoing paths have room
# for one clkbuf_8 stage and that margin, moves behind such a stage: the stage hangs on the register's
# clock net, beside the registers that it takes, and those registers' clock arrives one stage later.
# Their incoming hold paths lose what the stage adds at ff, and the hold repair that follows covers them.
#
# The stage's own delay is not known before it is placed and routed, so the outgoing room asked for is
# 0.35 ns at ss: the tree's clkbuf_8 padding stages measure 0.20 to 0.25 ns there, and the setup margin is
# 0.1 ns. Registers of one clock net share one stage.
#
# Inputs from the ECO stage: block, report_dir, eco_prefix. Output: skew_nets, the names of every net whose
# pins changed, which lose their wires, and skew_cells, the new stages.

set skew_master sky130_fd_sc_hd__clkbuf_8
set skew_margin 0.1
set skew_room 0.35
set skew_nets {}
set skew_cells [dict create]
set skew_report [open $report_dir/${eco_prefix}_useful_skew.txt w]
puts $skew_report "# registers moved one clkbuf_8 stage later, read at ss on the extracted parasitics"
puts $skew_report "setup_margin_ns $skew_margin"
puts $skew_report "outgoing_room_ns $skew_room"

# get_property gives a pin's slack in the SDC's unit (ns) already. Converted once more, as up to run
# release-6b, each slack came out 1e9 times too large, so that the margin and the room tested against 0:
# only registers with a negative slack moved, and any positive outgoing slack passed. A finite slack
# beyond 1,000 ns either way, which no path of this design can have, now stops the stage.
proc skew_pin_slack {name side} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return ""
  }
  set slack [get_property $pins slack_$side]
  if {![string is double -strict $slack]} {
    error "slack_$side of $name reads '$slack', not a number"
  }
  if {abs($slack) > 1e3 && abs($slack) < 1e20} {
    error "slack_$side of $name reads $slack ns, beyond 1,000 ns: a unit error"
  }
  return $slack
}

sta::worst_slack_cmd max
set skew_groups [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set in_slack [skew_pin_slack $name/D max]
  if {$in_slack eq "" || $in_slack >= $skew_margin} {
    continue
  }
  set out_slacks {}
  foreach output {Q Q_N} {
    set slack [skew_pin_slack $name/$output max]
    if {$slack ne ""} {
      lappend out_slacks $slack
    }
  }
  if {![llength $out_slacks]} {
    puts $skew_report [format "kept %s setup %.3f no output" $name $in_slack]
    continue
  }
  set out_slack [tcl::mathfunc::min {*}$out_slacks]
  if {$out_slack < $skew_room} {
    puts $skew_report [format "kept %s setup %.3f outgoing %.3f" $name $in_slack $out_slack]
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  if {[$clock_net getWire] ne "NULL" && [$clock_net getWireType] eq "FIXED"} {
    puts $skew_report [format "kept %s setup %.3f on a drawn H-tree net" $name $in_slack]
    continue
  }
  dict lappend skew_groups [$clock_net getName] [list $clock_iterm $in_slack $out_slack]
}

dict for {net_name items} $skew_groups {
  set clock_net [$block findNet $net_name]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    error "clock net $net_name has no driving cell"
  }
  set name "${driver}_skew0"
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "$name exists already"
  }
  set loads [lmap item $items {lindex $item 0}]
  set stage [add_clock_cell $skew_master $name [group_center [located $loads]] $clock_net A X $loads]
  set stage_net [[$stage findITerm X] getNet]
  if {![$stage_net rename ${name}_net]} {
    error "net $name cannot be renamed to ${name}_net"
  }
  dict set skew_cells $name 1
  if {[$clock_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$clock_net getWire]
  }
  lappend skew_nets $net_name ${name}_net
  foreach item $items {
    lassign $item iterm in_slack out_slack
    puts $skew_report [format "moved %s setup %.3f outgoing %.3f behind %s" [[$iterm getInst] getName] $in_slack $out_slack $name]
  }
}
puts $skew_report "stages [dict size $skew_cells]"
puts $skew_report "nets_changed [llength $skew_nets]"
close $skew_report
puts "useful skew: [dict size $skew_cells] stages for [tcl::mathop::+ 0 {*}[lmap items [dict values $skew_groups] {llength $items}]] registers"

if {[dict size $skew_cells]} {
  set skew_statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $skew_cells [$inst getName]]} {
      dict set skew_statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  dict for {name status} $skew_statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach name [dict keys $skew_cells] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
