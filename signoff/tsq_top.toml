# Top level with four event partitions and eight SRAMs
include = ["signoff/tsq_top.limits.toml", "signoff/tsq_top.power.toml"]
design = "design.json"
patience = 4

# The build folder of the top; a trial run is judged with -D top=FOLDER
[vars]
top = "build/tsq_top"

[files]
synth = "$top/synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsq_top.shift.sdc"]

# The run-time LEF adds antenna gate area to the SRAM's inputs, which the kit's LEF leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The requirements take each SRAM at 5 mW, an estimate, for the drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.macro_pin]]
name = ["u_buffer.u_bank*_col*.u_macro/addr0*", "u_buffer.u_bank*_col*.u_macro/addr1*", "u_buffer.u_bank*_col*.u_macro/wmask0*"]
reason = "the SRAM's typical Liberty sets a 0.04 ns transition limit on its address and mask pins that no sky130hd cell meets; the SDC holds them to 0.5 ns"

[[macro]]
name = "tsq_event"
lef = "build/tsq_event/views/tsq_event.lef"
gds = "build/tsq_event/6_final.gds"
lib = { slow = "build/tsq_event/views/tsq_event_ss_100C_1v60.lib", typical = "build/tsq_event/views/tsq_event_tt_025C_1v80.lib", fast = "build/tsq_event/views/tsq_event_ff_n40C_1v95.lib" }

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave takes word transfers only, so the byte address bits are unread, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "tsq_ahb"
text = ["default: begin"]
reason = "the slave's state register takes only the five named codes and hresetn sets IDLE, so no input reaches codes 5 to 7"

# Crossings between hclk and smp_clk, as the specification's section Configuration and crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_reg", "u_config_ctrl.acknowledge_reg"]
gated_by = ["u_config_ctrl.u_hresetn_sync.data_out_reg", "u_ahb.u_sample_reset_sync.data_out_reg"]
reason = "request and acknowledge toggles, each through a two-flop synchroniser that the copy of the other domain's reset clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["smp_rst_n"]
to = ["u_reset_sync.first_stage_reg", "u_reset_sync.second_stage_reg"]
reason = "the sample domain's reset, asserted at once and released through its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_config_ctrl.u_hresetn_sync.first_stage_reg"]
reason = "hresetn reaches the sample domain as data through a two-flop synchroniser, which clears the crossing there"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_config_ctrl.u_hresetn_sync.data_out_reg", "u_reset_sync.second_stage_reg"]
reason = "each domain's reset copy returns to hclk through a two-flop synchroniser before it gates a launch or a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write_data[*]_reg", "u_ahb.access_address[*]_reg", "u_ahb.access_write_reg"]
to = ["u_config_ctrl.reg_write_data[*]_reg", "u_config_ctrl.reg_address[*]_reg", "u_config_ctrl.cfg_we_reg"]
reason = "address, direction and write data are held in hclk from before the request toggles until the acknowledge returns, and the sample side takes them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config_ctrl.access_read_data[*]_reg"]
to = ["u_ahb.hrdata[*]_reg"]
reason = "the read data register has no reset, so it is held in the sample domain from before the acknowledge toggles until the next read, also while the sample reset is asserted, and hclk takes it only on the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["u_event*.cfg_rdata[24]", "u_event*.cfg_rdata[25]", "u_event*.cfg_rdata[26]", "u_event*.cfg_rdata[27]", "u_event*.cfg_rdata[28]", "u_event*.cfg_rdata[29]", "u_event*.cfg_rdata[30]", "u_event*.cfg_rdata[31]"]
reason = "reserved bits 31 to 24 of the partitions' configuration read data, tied to 0 inside the partition, so their view has no timing arc"
