# Views and settings of the top level shared by its OpenROAD stages

# The top routes on met5 as well, which the partitions leave free.
set max_routing_layer met5

# The top's stages run on 10 threads, pinned because a step's result can depend on its thread count;
# global placement runs on one (place.tcl).
set thread_count 10

# SRAM views
# The flow reads the run-time copies that sram_views.tcl writes, never the kit's own files.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/views/$sram_master.lef
set sram_liberty $build_dir/views/${sram_master}_TT_1p8V_25C.lib

# Partition views
set event_master tsq_event
set event_view_dir build/tsq_event/views
if {[info exists ::env(EVENT_VIEWS)]} {
  set event_view_dir $::env(EVENT_VIEWS)
}
set event_lef $event_view_dir/$event_master.lef

proc event_liberty {corner} {
  return $::event_view_dir/${::event_master}_$::corner_lib($corner).lib
}

proc start_top_session {corner} {
  start_session $corner
  read_liberty $::sram_liberty
  read_liberty [event_liberty $corner]
}

# Slow and fast together, for repair only
# The SRAM has one typical view, which serves both corners with the SDC's wider derate.
proc start_top_repair_session {} {
  set_thread_count $::thread_count
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [liberty_file $corner]
    read_liberty -corner $corner $::sram_liberty
    read_liberty -corner $corner [event_liberty $corner]
  }
  set ::session_corner slow
  set ::session_corners {slow fast}
}

# Read capture cells
# The cells from an SRAM's dout1 pin to its capture flop: synthesis turns the capture enable into two gates
# ahead of the flop, so the search runs up to three cells deep.
proc loads_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[is_flop $master] || [is_scan_flop $master]}]
}

# The lists come back sorted by cell name. Sorted as they were, by their database handles, they followed
# the cells' memory addresses, which differ from run to run: the read capture cells then went into other
# rows of their channels, and placement did not repeat.
proc sorted_by_name {insts} {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc capture_cells {net depth} {
  set cells {}
  foreach load [loads_of $net] {
    if {[is_register $load]} {
      lappend cells $load
      continue
    }
    if {$depth <= 1} {
      continue
    }
    foreach output [$load getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set further [capture_cells [$output getNet] [expr {$depth - 1}]]
      if {[llength $further]} {
        lappend cells $load {*}$further
      }
    }
  }
  return [sorted_by_name $cells]
}

proc capture_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach cell [capture_cells [$iterm getNet] 3] {
        if {[is_register $cell]} {
          lappend registers $cell
        }
      }
    }
  }
  return [sorted_by_name $registers]
}

# Supplies
# The kit's cells, the partitions and the SRAMs name their supplies differently, so every stage that adds
# cells joins them to the same two nets.
proc connect_supplies {} {
  add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
  add_global_connection -net VPWR -pin_pattern {^VPB$}
  add_global_connection -net VPWR -pin_pattern {^vccd1$}
  add_global_connection -net VGND -pin_pattern {^VGND$} -ground
  add_global_connection -net VGND -pin_pattern {^VNB$}
  add_global_connection -net VGND -pin_pattern {^vssd1$}
  global_connect
}

# Global routing capacity
# The top's logic sits at about the partition's density, so it takes the partition's layer adjustments.
# The stricter 0.45, 0.35, 0.2, 0.2 and 0.1 of the channel sizing left 10,430 overflows around the sequencer
# slot after placement, and these left none on the same placement.
proc set_top_routing_adjustments {} {
  foreach {layer adjustment} {met1 0.2 met2 0.15 met3 0.1 met4 0.05 met5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
