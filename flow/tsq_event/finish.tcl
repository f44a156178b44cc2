# Finishing of the event partition: decap and fill, final checks, database, DEF, netlist and GDS
source flow/common/session.tcl

start_session slow
load_checkpoint 5_2_eco
set block [ord::get_db_block]

# Decap and fill
# The decap cells have metal only in the rails, like the fill cells, so they go in after routing without
# touching a wire. The larger cells come first and fill_1 and fill_2 close the last gaps.
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# Final checks
# Antenna faults are counted for the run record, and the sign-off run judges them with the routing.
check_placement -verbose
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set antenna_nets [check_antennas -report_file $report_dir/final_antennas.txt]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# Every input pin but the clock's has its diode on the pin's own net (place.tcl, eco.tcl)
set pin_diodes 0
foreach bterm [$block getBTerms] {
  set diode [$block findInst "pin_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"]
  if {$diode eq "NULL"} {
    continue
  }
  set net [[$diode findITerm DIODE] getNet]
  if {$net eq "NULL" || [$net getName] ne [[$bterm getNet] getName]} {
    error "[$diode getName] is not on the net of pin [$bterm getName]"
  }
  incr pin_diodes
}
puts "finish: $pin_diodes input pin diodes on their pins' nets"

# Cell counts
# Fill, decap, taps and diodes are left out of the cell area; hold buffers are the resizer's hold* cells.
set area 0.0
set hold_area 0.0
set hold_buffers 0
set decaps 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER_* [$inst getName]]} {
    if {[string match *decap* [$master getName]]} {
      incr decaps
    }
    continue
  }
  if {[$master getType] ne "CORE" || [string match *diode* [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set channel [open $report_dir/final_cells.txt w]
puts $channel [format "cell_area_um2 %.1f" $area]
puts $channel "hold_buffers $hold_buffers"
puts $channel [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $channel [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
puts $channel "decap_cells $decaps"
puts $channel "antenna_nets $antenna_nets"
close $channel
puts "finish: [exec cat $report_dir/final_cells.txt]"
report_design_area

# Net names
# The clock scripts name each buffer's output net after the buffer. Verilog keeps instances and nets in one
# name space, so such a net takes a suffix before the netlist is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name cannot be renamed to ${name}_net"
    }
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their drivers"

# Database, DEF and netlist
save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# GDS
# KLayout reads the LEF paths of its technology file from the DEF's folder, and a DEF streamed with the
# wrong paths loses its vias with only a warning, so the run-time copy of the platform's .lyt names them
# relative to the build folder. Fill shapes, which the platform's file leaves unmapped, go to the kit's
# fill datatype 28 on each metal.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set klayout_dir $build_dir/klayout
file mkdir $klayout_dir
file copy -force $platform_dir/sky130hd.lyp $klayout_dir/sky130hd.lyp
set channel [open $platform_dir/sky130hd.lyt r]
set technology [read $channel]
close $channel
set def_dir [file normalize $build_dir]
set lef_entries ""
foreach lef [list $tech_lef $cell_lef] {
  set relative [exec realpath --relative-to=$def_dir [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set fill_map {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
foreach {pattern replacement} [list \
    {<base-path>[^<]*</base-path>} "<base-path>[file normalize $klayout_dir]</base-path>" \
    {<lef-files>[^<]*</lef-files>} $lef_entries \
    {layer_map\('areaid} "layer_map($fill_map'areaid"] {
  if {![regsub $pattern $technology $replacement technology]} {
    error "sky130hd.lyt has no match for $pattern"
  }
}
set technology_file $klayout_dir/sky130hd.lyt
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

set gds $build_dir/6_final.gds
file delete $gds
exec klayout -zz -rd design_name=tsq_event -rd in_def=$def_dir/6_final.def \
  -rd in_files=$cell_dir/gds/sky130_fd_sc_hd.gds -rd seal_file= -rd out_file=$gds \
  -rd tech_file=$technology_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/stream.log
set channel [open $build_dir/logs/stream.log r]
set stream_log [read $channel]
close $channel
if {![file exists $gds] || [regexp {\[ERROR\]|ERROR:} $stream_log]} {
  error "GDS stream failed, see $build_dir/logs/stream.log"
}
set warnings [regexp -all -inline -line {^.*[Ww]arning.*$} $stream_log]
if {[llength $warnings]} {
  error "GDS stream warned [llength $warnings] times, first: [lindex $warnings 0]"
}
puts "finish: $gds"
