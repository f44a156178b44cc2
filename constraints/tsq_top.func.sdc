# tsq_top functional mode

# Clocks
create_clock -name smp_clk -period 12.2 [get_ports smp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late 1.10 -cell_delay $sram_cell

# Test controls
# Scan and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports trig_out*]

# Slew limit
# The SRAM's 0.04 ns limit on its address and mask pins is below what any kit cell drives. The flow's
# copy of its Liberty drops that limit, and we hold those pins, with every other net, to the macro's own
# default limit for its remaining inputs.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# Sample stream
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max 4.9 [get_ports {smp_d0* smp_d1*}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {smp_d0* smp_d1*}]

# Drain stream
set_input_delay {*}$smp_outside -max 6.1 [get_ports drn_ready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports drn_ready]
set_output_delay {*}$smp_outside -max 6.1 [get_ports {drn_data* drn_valid}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {drn_data* drn_valid}]

# Cascade
set_input_delay {*}$smp_outside -max 6.7 [get_ports arm_in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports arm_in*]
set_output_delay {*}$smp_outside -max 6.7 [get_ports trig_out*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports trig_out*]

# AHB-Lite slave
# hresetn is timed here as well, because its release is synchronous to hclk.
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Scan ports
# The chains are idle in this mode, but a chain's last flop also drives logic, so its port is timed
# with the default budget on the clock of its chain. Chain 11 is the hclk chain.
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$smp_outside -max 6.1 $smp_scan_in
set_input_delay {*}$smp_outside -min 0.0 $smp_scan_in
set_output_delay {*}$smp_outside -max 6.1 $smp_scan_out
set_output_delay {*}$smp_outside -min 0.0 $smp_scan_out
set_input_delay {*}$ahb_outside -max 6.1 [get_ports {scan_in[11]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$ahb_outside -max 6.1 [get_ports {scan_out[11]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[11]}]

# Asynchronous reset
# smp_rst_n is asserted at any time and released through the sample domain's synchronizer, so it has
# no clock and gets the crossing bound instead.
set_max_delay 12.2 -ignore_clock_latency -from [get_ports smp_rst_n]

# Clock-domain crossings
# hclk and smp_clk are asynchronous. Every path between them goes through a two-flop synchronizer or
# through held address and data that a synchronized toggle qualifies, so we bound the delay to one sample
# cycle and drop the hold check, which has no meaning between unrelated clocks.
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks smp_clk]
set_max_delay 12.2 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks hclk]
