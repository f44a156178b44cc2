# STRUVITE-TSQ top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 29000                  # ceiling: twice the top's own estimate of 14,500 cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 12.2            # crossings between hclk and smp_clk, and asynchronous resets

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = "smp_d*"
modes = ["func"]
input_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "drn_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "arm_in*"
modes = ["func"]
input_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "trig_out*"
modes = ["func"]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; a partition has the other 1%

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met5"

[[goal]]
figure = "bench_eval_samples_per_cycle"
min = 2.0

# Outline at RTL freeze: 2,449.5 um by 2,040.0 um (1.2:1), set by the SRAM field and the
# partition row, as the specification's section Outline derives it
[[goal]]
figure = "die_area_um2"
max = 4997000
