// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Set by the driver from the chain definition file
  parameter CHAIN_COUNT = 16;
  parameter SHIFT_CYCLES = 1024;
  parameter INVERTING_STAGES = 1;
  parameter FLOP_SAMPLES = 16;

  // Shift clock and TCK
  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_OFFSET = 3.1;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  reg          tck = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          trst_n = 1'b0;
  wire         tdo;

  wire         hin_ready;
  wire         hout_valid;
  wire [255:0] hout_data;
  wire         hout_last;
  wire [4:0]   hout_empty;
  wire [63:0]  hout_meta;
  wire         punt_valid;
  wire [63:0]  punt_data;
  wire         punt_last;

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
    .hout_ready  (1'b1),
    .hout_data   (hout_data),
    .hout_last   (hout_last),
    .hout_empty  (hout_empty),
    .hout_meta   (hout_meta),
    .punt_valid  (punt_valid),
    .punt_data   (punt_data),
    .punt_last   (punt_last),
    .punt_credit (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Chain definitions, patterns and results
  integer                  chain_length [0:CHAIN_COUNT-1];
  reg  [SHIFT_CYCLES-1:0]  pattern [0:CHAIN_COUNT-1];
  integer                  output_errors [0:CHAIN_COUNT-1];
  integer                  output_checked [0:CHAIN_COUNT-1];
  integer                  flop_errors [0:CHAIN_COUNT-1];
  integer                  flop_checked [0:CHAIN_COUNT-1];
  integer                  sample_edge;
  integer                  failed_chains;
  integer                  k;
  integer                  t;
  reg  [31:0]              lfsr;
  reg                      tap_bit;

  // Compare one chain element with the bit that should sit there after edge sample_edge
  task check_flop(input integer chain, input integer position, input value);
    reg expected;
    begin
      expected = pattern[chain][sample_edge - position + 1] ^ (INVERTING_STAGES && (position % 2 == 1));
      flop_checked[chain] = flop_checked[chain] + 1;
      if (value !== expected) begin
        flop_errors[chain] = flop_errors[chain] + 1;
        if (flop_errors[chain] <= 3) begin
          $display("flop chain %0d position %0d edge %0d QN %b expected %b", chain, position, sample_edge, value, expected);
        end
      end
    end
  endtask

  `include "scan_chains.vh"

  `include "tap_tasks.vh"

  // Shift a one-bit data register from Run-Test/Idle, return the captured bit
  task tap_data_bit(input data_in, output captured);
    begin
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      tap_step(1'b1, data_in, captured);
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #((SHIFT_CYCLES + 200) * CLK_PERIOD + 4000.0);
    $display("SCAN SHIFT FAIL watchdog expired");
    $finish;
  end

  initial begin
    define_chains;
    failed_chains = 0;

    // Draw a pseudo-random pattern for each chain
    for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
      lfsr = 32'h1D87_2B41 ^ (k * 32'h9E37_79B9);
      for (t = 0; t < SHIFT_CYCLES; t = t + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[k][t] = lfsr[0];
      end
      output_errors[k] = 0;
      output_checked[k] = 0;
      flop_errors[k] = 0;
      flop_checked[k] = 0;
    end

    // Reset the core and the TAP
    $display("scan: reset, TAP to Run-Test/Idle");
    $fflush;
    #(3.0 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    tap_step(1'b1, 1'b0, tap_bit);
    tap_step(1'b0, 1'b0, tap_bit);

    // Enter scan mode through the SCAN register and read it back
    tap_instruction(4'h2);
    tap_data_bit(1'b1, tap_bit);
    tap_data_bit(1'b1, tap_bit);
    $display("scan: SCAN register reads %b", tap_bit);
    $fflush;
    if (tap_bit !== 1'b1) begin
      $display("SCAN SHIFT FAIL the SCAN register did not take 1");
      $finish;
    end
    repeat (4) @(posedge clk);
    $display("scan: scan mode buffer output %b", dut.u_scan_mode_buffer.Y);
    if (dut.u_scan_mode_buffer.Y !== 1'b1) begin
      $display("SCAN SHIFT FAIL the scan mode did not reach the core");
      $finish;
    end

    // Shift: inputs change on the falling edge, outputs are sampled there after the previous rising edge
    @(negedge clk);
    scan_en = 1'b1;
    $display("scan: shifting %0d cycles at %.1f ns with scan_en high", SHIFT_CYCLES, CLK_PERIOD);
    $fflush;
    for (t = 0; t <= SHIFT_CYCLES; t = t + 1) begin
      if (t > 0) begin
        sample_edge = t - 1;
        for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
          if (sample_edge >= chain_length[k] - 1) begin
            output_checked[k] = output_checked[k] + 1;
            if (scan_out[k] !== (pattern[k][sample_edge - chain_length[k] + 1] ^ (INVERTING_STAGES && (chain_length[k] % 2 == 1)))) begin
              output_errors[k] = output_errors[k] + 1;
              if (output_errors[k] <= 3) begin
                $display("out chain %0d edge %0d scan_out %b bit %0d sent %b", k, sample_edge, scan_out[k],
                         sample_edge - chain_length[k] + 1, pattern[k][sample_edge - chain_length[k] + 1]);
              end
            end
          end
        end
        if (sample_edge >= SHIFT_CYCLES - FLOP_SAMPLES) begin
          check_flops;
        end
        if ((t % 200) == 0) begin
          $display("scan: %0d of %0d cycles shifted", t, SHIFT_CYCLES);
          $fflush;
        end
      end
      if (t < SHIFT_CYCLES) begin
        for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
          scan_in[k] = pattern[k][t];
        end
        @(negedge clk);
      end
    end
    $display("scan: scan mode buffer output %b at the end of the shift", dut.u_scan_mode_buffer.Y);

    // Report each chain
    for (k = 0; k < CHAIN_COUNT; k = k + 1) begin
      if (output_errors[k] == 0 && flop_errors[k] == 0 && output_checked[k] > 0 && flop_checked[k] > 0) begin
        $display("chain %0d length %0d PASS %0d bits out, %0d element checks", k, chain_length[k], output_checked[k],
                 flop_checked[k]);
      end else begin
        failed_chains = failed_chains + 1;
        $display("chain %0d length %0d FAIL %0d of %0d bits out wrong, %0d of %0d element checks wrong", k,
                 chain_length[k], output_errors[k], output_checked[k], flop_errors[k], flop_checked[k]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS %0d chains", CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
