# Kit, corners and flow settings shared by every stage of both levels

# Kit views
set kit_dir $::env(PDK_ROOT)/sky130A
set cell_dir $kit_dir/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
# The cells' LEF is the run-time copy that flow/common/cell_lef.py writes (make builds it first): the
# diode cell's pin carries no antenna gate area there, since its layout has no gate.
set cell_lef [file normalize build/kit/sky130_fd_sc_hd.lef]
if {![file exists $cell_lef]} {
  error "no $cell_lef: make writes it from the kit's LEF with flow/common/cell_lef.py"
}

# Corners
# Setup is judged at slow, hold at fast; each corner takes the matching extraction rules.
array set corner_lib {}
set corner_lib(slow) ss_100C_1v60
set corner_lib(fast) ff_n40C_1v95
set corner_lib(typical) tt_025C_1v80
array set corner_rc {}
set corner_rc(slow) max
set corner_rc(fast) min
set corner_rc(typical) nom

proc liberty_file {corner} {
  return $::cell_dir/lib/sky130_fd_sc_hd__$::corner_lib($corner).lib
}

proc rc_rules_file {corner} {
  return $::kit_dir/libs.tech/openlane/rules.openrcx.sky130A.$::corner_rc($corner).calibre
}

# Cells
# Probe cells carry shapes on every metal, and the lpflow cells belong to other power domains.
# The enable flops are left out because their scan twin costs about 0.4 ns on every path through it.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Rows and tracks
set site_name unithd
set site_width 0.46
set row_height 2.72
set tap_distance 14

# Routing
set min_routing_layer met1
set max_routing_layer met4
set pin_layer met2

# Partition floorplan and scan
set partition_utilization 0.54
set partition_scan_chains 2

# Runs share the machine, so every tool gets a fixed thread count.
set thread_count 4
