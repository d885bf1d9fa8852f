# Tenon-OGW scan shift mode

# Units are ps and fF, as in the ASAP7 libraries

# Core and test clocks, with the core clock at the tester's 125 MHz
create_clock -name clk -period 8000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is typical only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Hold scan mode high at the buffer after the TAP's SCAN register and its synchronizer
set_case_analysis 1 [get_pins u_scan_mode_buffer/Y]

# Leave scan_en and BIST active free. Held at 1, scan_en would leave its own tree to every scan enable pin untimed,
# and an ICGx1 whose SE is held at 1 passes no rising edge in OpenSTA, so every gated register would go untimed too.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {hin_ready hout_valid hout_data[*] hout_last hout_empty[*] hout_meta[*] scan_out[*] tdo}]

# Load the punt outputs with 10 fF, since their consumer is distant
set_load 10 [get_ports {punt_valid punt_data[*] punt_last}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set test_outside [at_mean_arrival tck]

# Header in, west edge, held to the tester's 3.5 ns like every pin while shifting
set header_in [get_ports {hin_valid hin_data[*] hin_last hin_empty[*] hin_meta[*]}]
set_input_delay {*}$core_outside -max 3500 $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max 3500 [get_ports hin_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hin_ready]

# Header out, east edge
set header_out [get_ports {hout_valid hout_data[*] hout_last hout_empty[*] hout_meta[*]}]
set_input_delay {*}$core_outside -max 3500 [get_ports hout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hout_ready]
set_output_delay {*}$core_outside -max 3500 $header_out
set_output_delay {*}$core_outside -min 0 $header_out

# Punt port, south edge
set punt_out [get_ports {punt_valid punt_data[*] punt_last}]
set_input_delay {*}$core_outside -max 3500 [get_ports punt_credit]
set_input_delay {*}$core_outside -min 0 [get_ports punt_credit]
set_output_delay {*}$core_outside -max 3500 $punt_out
set_output_delay {*}$core_outside -min 0 $punt_out

# Scan pins, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 3500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 3500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# TAP pins, south edge
# tdo leaves on the falling edge of tck, so only 1 ns of the cycle remains for it ahead of the tester's 9 ns.
set tap_in [get_ports {tms tdi trst_n}]
set_input_delay {*}$test_outside -max 9000 $tap_in
set_input_delay {*}$test_outside -min 0 $tap_in
set_output_delay {*}$test_outside -max 9000 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# Core reset
# The zero input delay only gives rst_n a clock for the timer. Assertion is asynchronous and the reset synchronizer
# retimes release, so bound every path from the pin to the functional clock period, as in every mode, which keeps
# the two synchronizer stages within a cycle of each other, and cut the hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings from tck to clk
# The BIST run request enters a two-flop synchronizer. Bound it to the functional clock period, as in every mode,
# and cut the hold check, which means nothing between unrelated clocks.
set request_synchronizer [get_cells u_bist_controller.u_request_synchronizer.*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to $request_synchronizer
set_false_path -hold -from [get_clocks tck] -to $request_synchronizer

# The TAP sets the macro mask with the request and holds it until done. The controller samples it two core cycles
# after the request reaches the synchronizer, so the same bound leaves it settled in time.
set macro_mask [get_cells u_tap.run_mask*]
set_max_delay 943 -ignore_clock_latency -from $macro_mask -to [get_clocks clk]
set_false_path -hold -from $macro_mask -to [get_clocks clk]

# The scan mode bit passes a two-flop synchronizer ahead of its case-analysis buffer, and it is static during test.
# Bound it like the request and cut the hold check.
set scan_mode_synchronizer [get_cells u_scan_mode_synchronizer.*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to $scan_mode_synchronizer
set_false_path -hold -from [get_clocks tck] -to $scan_mode_synchronizer

# Crossings from clk to tck
# BIST done enters a two-flop synchronizer in the TAP. Bound it to the functional clock period and cut the hold
# check.
set done_synchronizer [get_cells u_tap.u_done_synchronizer.*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $done_synchronizer
set_false_path -hold -from [get_clocks clk] -to $done_synchronizer

# The BIST status is stable from before done rises until the TAP drops its request, and the TAP takes it only once
# done has crossed. Bound it like done, so that it has settled two test clock cycles before it is taken.
set status_registers [get_cells u_tap.status_*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $status_registers
set_false_path -hold -from [get_clocks clk] -to $status_registers
