// TAP driver

`timescale 1ns/1ps

interface ogw_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  // TCK at 20 ns, started off the clk grid so that the two clocks never align
  localparam realtime HALF_PERIOD = 10.0;
  localparam realtime START_OFFSET = 7.3;

  // Times of the last Update-DR (falling edge), of the first bit read in Shift-DR and of the last TAP reset (trst_n
  // falling, or the first rising edge that samples TMS high)
  realtime update_time = 0.0;
  realtime first_bit_time = 0.0;
  realtime reset_time = 0.0;

  // Failures of the TDO edge check
  int edge_errors = 0;
  logic edge_check = 1'b0;

  // Generate tck
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    #(START_OFFSET);
    forever begin
      #(HALF_PERIOD);
      tck = ~tck;
    end
  end

  // Check that TDO changes only on a falling edge or in a TAP reset
  always @(tdo) begin
    if (edge_check && trst_n && tck) begin
      edge_errors++;
      $display("ERROR %0t ns: tdo changed while tck is high", $realtime);
    end
  end

  // Apply one TCK cycle: drive TMS and TDI on the falling edge, read TDO on the rising edge
  task automatic step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Run idle cycles in the current state
  task automatic idle(input int cycles, input logic mode_select = 1'b0);
    logic unused;
    repeat (cycles) step(mode_select, 1'b0, unused);
  endtask

  // Reach Run-Test/Idle through Test-Logic-Reset with TMS
  task automatic reset_by_tms();
    idle(1, 1'b1);
    reset_time = $realtime;
    idle(4, 1'b1);
    idle(1, 1'b0);
  endtask

  // Pulse trst_n between tck edges, then leave Test-Logic-Reset for Run-Test/Idle
  task automatic reset_by_trst(input realtime low_time = 27.1);
    @(negedge tck);
    #3.7;
    tms = 1'b1;
    trst_n = 1'b0;
    reset_time = $realtime;
    #(low_time);
    trst_n = 1'b1;
    edge_check = 1'b1;
  endtask

  // Shift the instruction register from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Enter Shift-DR from Run-Test/Idle and shift some bits, staying in Shift-DR
  task automatic enter_shift_dr(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      step(1'b0, data_in[i], data_out[i]);
      if (i == 0) first_bit_time = $realtime;
    end
  endtask

  // Shift a data register of up to 128 bits and park in Pause-DR
  task automatic shift_dr_to_pause(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    enter_shift_dr(width - 1, data_in, data_out);
    step(1'b1, data_in[width - 1], data_out[width - 1]);
    if (width == 1) first_bit_time = $realtime;
    step(1'b0, 1'b0, unused);
  endtask

  // Leave Pause-DR through Update-DR for Run-Test/Idle
  task automatic update_from_pause();
    pause_to_update();
    update_to_idle();
  endtask

  // Move from Pause-DR into Update-DR, returning on the rising edge half a period before the update
  task automatic pause_to_update();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
  endtask

  // Update on the falling edge in Update-DR, then enter Run-Test/Idle
  task automatic update_to_idle();
    @(negedge tck);
    update_time = $realtime;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Shift a data register of up to 128 bits from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_dr(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    enter_shift_dr(width - 1, data_in, data_out);
    step(1'b1, data_in[width - 1], data_out[width - 1]);
    if (width == 1) first_bit_time = $realtime;
    step(1'b1, 1'b0, unused);
    @(negedge tck);
    update_time = $realtime;
    tms = 1'b0;
    @(posedge tck);
  endtask

endinterface
