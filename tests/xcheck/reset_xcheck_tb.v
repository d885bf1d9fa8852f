// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  parameter RESET_CYCLES = 8;
  parameter SETTLE_CYCLES = 4;
  parameter RUN_CYCLES = 400;
  parameter READY_CYCLES = 300;
  parameter REPORT_INTERVAL = 50;

  localparam real CLK_PERIOD = 0.943;
  localparam real TCK_PERIOD = 20.0;
  localparam OUTPUT_COUNT = 6;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          tck = 1'b0;
  reg          tms = 1'b1;
  reg          trst_n = 1'b0;
  reg          hout_ready = 1'b0;

  wire         hin_ready;
  wire         hout_valid;
  wire [255:0] hout_data;
  wire         hout_last;
  wire [4:0]   hout_empty;
  wire [63:0]  hout_meta;
  wire         punt_valid;
  wire [63:0]  punt_data;
  wire         punt_last;
  wire [15:0]  scan_out;
  wire         tdo;

  // Hold every input at its idle value, with hout_ready low so that no handshake clears an unknown state
  tenon_ogw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hin_valid   (1'b0),
    .hin_ready   (hin_ready),
    .hin_data    (256'd0),
    .hin_last    (1'b0),
    .hin_empty   (5'd0),
    .hin_meta    (64'd0),
    .hout_valid  (hout_valid),
    .hout_ready  (hout_ready),
    .hout_data   (hout_data),
    .hout_last   (hout_last),
    .hout_empty  (hout_empty),
    .hout_meta   (hout_meta),
    .punt_valid  (punt_valid),
    .punt_data   (punt_data),
    .punt_last   (punt_last),
    .punt_credit (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .tck         (tck),
    .tms         (tms),
    .tdi         (1'b0),
    .tdo         (tdo),
    .trst_n      (trst_n)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Control outputs in report order
  wire [OUTPUT_COUNT-1:0] outputs = {tdo, punt_last, punt_valid, hout_last, hout_valid, hin_ready};
  reg  [8*12-1:0]         output_name [0:OUTPUT_COUNT-1];
  integer                 unknown_cycles [0:OUTPUT_COUNT-1];
  integer                 first_unknown [0:OUTPUT_COUNT-1];
  reg  [OUTPUT_COUNT-1:0] previous;
  integer                 cycle;
  integer                 ready_cycle;
  integer                 failures;
  integer                 i;
  integer                 bit_index;
  reg                     checking;
  reg                     tap_checking;

  // Print the outputs on one line
  task show(input [8*14-1:0] event_name);
    begin
      $display("cycle %4d  %s  hin_ready %b  hout_valid %b  hout_last %b  punt_valid %b  punt_last %b  tdo %b", cycle,
               event_name, hin_ready, hout_valid, hout_last, punt_valid, punt_last, tdo);
      $fflush;
    end
  endtask

  // Count unknown values on every falling edge once the reset has acted
  always @(negedge clk) begin
    for (bit_index = 0; bit_index < OUTPUT_COUNT; bit_index = bit_index + 1) begin
      if ((bit_index == OUTPUT_COUNT - 1) ? tap_checking : checking) begin
        if (outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1) begin
          if (unknown_cycles[bit_index] == 0) begin
            first_unknown[bit_index] = cycle;
          end
          unknown_cycles[bit_index] = unknown_cycles[bit_index] + 1;
        end
      end
    end
    if (checking && outputs !== previous) begin
      show("change");
    end else if (cycle % REPORT_INTERVAL == 0) begin
      show("");
    end
    if (ready_cycle < 0 && rst_n && hin_ready === 1'b1) begin
      ready_cycle = cycle;
    end
    previous = outputs;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Release the TAP reset after one TCK period, then leave Test-Logic-Reset for Run-Test/Idle
  initial begin
    #(TCK_PERIOD * 1.25);
    trst_n = 1'b1;
    tap_checking = 1'b1;
    $display("xcheck: trst_n released at cycle %0d", cycle);
    repeat (3) @(negedge tck);
    tms = 1'b0;
  end

  initial begin
    output_name[0] = "hin_ready";
    output_name[1] = "hout_valid";
    output_name[2] = "hout_last";
    output_name[3] = "punt_valid";
    output_name[4] = "punt_last";
    output_name[5] = "tdo";
    for (i = 0; i < OUTPUT_COUNT; i = i + 1) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
    cycle = 0;
    ready_cycle = -1;
    failures = 0;
    checking = 1'b0;
    tap_checking = 1'b0;
    previous = outputs;

    // Assert both resets from the start, every flop and memory at X
    $display("xcheck: rst_n and trst_n low, inputs idle");
    wait (cycle >= SETTLE_CYCLES);
    checking = 1'b1;
    show("reset acted");
    wait (cycle >= RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    show("rst_n released");

    // Run past the table clear, then let forwarding take beats
    wait (cycle >= RESET_CYCLES + READY_CYCLES);
    @(negedge clk);
    hout_ready = 1'b1;
    show("ready high");
    wait (cycle >= RESET_CYCLES + RUN_CYCLES);
    @(negedge clk);
    show("end");

    // Report each output
    for (i = 0; i < OUTPUT_COUNT; i = i + 1) begin
      if (unknown_cycles[i] == 0) begin
        $display("output %0s known throughout", output_name[i]);
      end else begin
        failures = failures + 1;
        $display("output %0s unknown in %0d cycles from cycle %0d", output_name[i], unknown_cycles[i], first_unknown[i]);
      end
    end
    if (ready_cycle >= 0) begin
      $display("xcheck: hin_ready rose at cycle %0d, %0d cycles after rst_n rose", ready_cycle, ready_cycle - RESET_CYCLES);
    end else begin
      $display("xcheck: hin_ready did not rise within %0d cycles of rst_n rising", RUN_CYCLES);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d of %0d outputs unknown", failures, OUTPUT_COUNT);
    end
    $finish;
  end

endmodule
