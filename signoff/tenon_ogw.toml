# Tenon-OGW sign-off configuration
include = ["signoff/tenon_ogw.limits.toml", "signoff/tenon_ogw.bumps.toml"]
design = "design.json"
patience = 3

# Database: the frozen design's final one, or an earlier stage's with -D database=3_place while the flow runs
[vars]
database = "6_final"
variant = "base"

[files]
synth = "build/flow/results/asap7/tenon_ogw/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tenon_ogw/$variant/$database.odb"
gds = "build/flow/results/asap7/tenon_ogw/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/ogw_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into sixteen chains after global placement"

[power]
workload = "test=workload"

# Outputs that the specification holds at zero
[[allow]]
what = "constant_output"
names = ["hout_meta[56]", "hout_meta[57]"]
reason = "the specification reserves hout_meta bits 57 and 56 and sends them as zero"

# Clock-domain crossings between clk and tck, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_controller.run_done", "u_tap.run_request", "u_tap.scan_mode"]
reason = "BIST done into tck, and the BIST request and scan mode into clk; each is a level that stays put until the other side has answered"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_synchronizer.first_stage", "u_reset_synchronizer.reset_n"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_header_buffer.u_bank_*.u_collar.first_fail_address", "u_option_engine.u_class_lookup.u_way_*.u_collar.first_fail_address", "u_option_engine.u_rewriter.u_copy_*.u_collar.first_fail_address", "u_tunnel_lookup.u_way_*.u_collar.first_fail_address", "u_header_buffer.u_bank_*.u_collar.fail", "u_option_engine.u_class_lookup.u_way_*.u_collar.fail", "u_option_engine.u_rewriter.u_copy_*.u_collar.fail", "u_tunnel_lookup.u_way_*.u_collar.fail", "u_bist_controller.run_aborted"]
to = ["u_tap.status_first_fail_address", "u_tap.status_fail", "u_tap.status_aborted"]
reason = "the BIST status is held from before run_done rises until the request falls, and the TAP takes it only once done has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.run_mask"]
to = ["u_bist_controller.bist_select"]
reason = "the TAP holds the macro mask with the request, and the controller takes it only once the request has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset of IEEE 1149.1 resets the TAP directly; it is released with tms high or tck stopped, so the controller stays in Test-Logic-Reset for that edge"

# Registers that synthesis removes
[[retimed]]
registers = ["u_output.params[15]", "u_output.g_plan[0].plan_entry[19]", "u_output.g_plan[1].plan_entry[19]", "u_output.g_plan[2].plan_entry[19]", "u_output.g_plan[3].plan_entry[19]", "u_output.loaded_packet[46]", "u_parser.u_token_fifo.storage[0][115]", "u_parser.u_token_fifo.storage[1][115]", "u_parser.u_token_fifo.storage[2][115]", "u_parser.u_token_fifo.storage[3][115]", "u_parser.u_token_fifo.storage[4][115]", "u_parser.u_token_fifo.storage[5][115]", "u_parser.u_token_fifo.storage[6][115]", "u_parser.u_token_fifo.storage[7][115]"]
reason = "synthesis ties off these registers, which only ever load a 1: bit 1 of the option start, which is 50, 54, 70 or 74, bit 1 of the option area end that counts from it, and the high bit of the header count, which is 2 or 3"
