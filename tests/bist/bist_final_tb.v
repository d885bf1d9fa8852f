// BIST netlist testbench

`timescale 1ns/1ps

module bist_final_tb;

  import ogw_fault_pkg::set_fault;

  parameter CYCLE_LIMIT = 50000;

  localparam MACROS = 12;
  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_OFFSET = 3.1;
  localparam [3:0] IR_BIST = 4'h3;
  localparam [11:0] MASK = 12'hFFF;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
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
  wire [15:0]  scan_out;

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
    .scan_en     (1'b0),
    .scan_in     (16'd0),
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

  reg  [127:0] word_in;
  reg  [127:0] status;
  reg  [95:0]  expected_addresses;
  reg  [11:0]  expected_fails;
  reg          tap_bit;
  realtime     update_time;
  realtime     start_time;
  realtime     done_time;
  integer      polls;
  integer      cycles;
  integer      errors;
  integer      depth;
  integer      width;
  integer      m;
  integer      fault_address;
  integer      fault_bit;
  integer      i;
  reg  [31:0]  draw;

  // Faults from +faults=: 0 none, 1 one stuck-at bit in every macro, 2 one in macro 5 that the bench does not expect
  integer      faults;
  integer      seed;

  // Step a xorshift generator
  task next_draw;
    begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
    end
  endtask

  `include "tap_tasks.vh"

  // Shift the 128-bit BIST register from Run-Test/Idle back to Run-Test/Idle, noting the update time
  task tap_bist_register(input [127:0] data_in, output [127:0] captured);
    begin
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      for (i = 0; i < 128; i = i + 1) begin
        tap_step(i == 127, data_in[i], captured[i]);
        if (i == 0) done_time = $realtime;
      end
      tap_step(1'b1, 1'b0, tap_bit);
      @(negedge tck);
      update_time = $realtime;
      tms = 1'b0;
      @(posedge tck);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #((CYCLE_LIMIT + 20000) * CLK_PERIOD);
    $display("BIST FINAL FAIL watchdog expired");
    $finish;
  end

  initial begin
    if (!$value$plusargs("faults=%d", faults)) faults = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("bist: faults %0d, seed %0d", faults, seed);
    errors = 0;
    expected_addresses = 96'd0;
    expected_fails = 12'h000;
    draw = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);

    // Inject the faults
    for (m = 0; m < MACROS; m = m + 1) begin
      depth = (m >= 8) ? 64 : 256;
      width = (m == 4 || m == 5 || m >= 8) ? 64 : 128;
      next_draw;
      if (faults == 1 || (faults == 2 && m == 5)) begin
        fault_address = draw % depth;
        next_draw;
        fault_bit = draw % width;
        next_draw;
        set_fault(m, fault_address, fault_bit, draw[0]);
        $display("bist: macro %0d stuck at %0d at address %0d bit %0d", m, ogw_fault_pkg::fault_value[m],
                 ogw_fault_pkg::fault_address[m], ogw_fault_pkg::fault_bit[m]);
        if (faults == 1) begin
          expected_fails[m] = 1'b1;
          expected_addresses[8 * m +: 8] = fault_address;
        end
      end
    end
    if (faults == 2) begin
      $display("bist: the bench expects every macro clean, so this run must fail on macro 5");
    end

    // Reset the core and the TAP
    $display("bist: reset, TAP to Run-Test/Idle");
    $fflush;
    #(3.0 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    tap_step(1'b1, 1'b0, tap_bit);
    tap_step(1'b0, 1'b0, tap_bit);

    // Select the BIST register and start every macro
    tap_instruction(IR_BIST);
    word_in = 128'd0;
    word_in[0] = 1'b1;
    word_in[123:112] = MASK;
    tap_bist_register(word_in, status);
    start_time = update_time;
    $display("bist: started with mask %h at %.1f ns", MASK, start_time);
    $fflush;

    // Poll with start clear until done
    word_in[0] = 1'b0;
    polls = 0;
    status = 128'd0;
    begin : poll
      while (polls * 131 * TCK_PERIOD < (CYCLE_LIMIT + 2000) * CLK_PERIOD) begin
        tap_bist_register(word_in, status);
        polls = polls + 1;
        if (status[0] === 1'b1) disable poll;
        if (polls % 4 == 0) begin
          $display("bist: poll %0d, running %b, %0d cycles since the start", polls, status[1],
                   $rtoi((done_time - start_time) / CLK_PERIOD));
          $fflush;
        end
      end
    end
    cycles = $rtoi((done_time - start_time) / CLK_PERIOD + 0.5);

    // Judge the status field by field
    if (status[0] !== 1'b1) begin
      $display("bist: FAIL not done after %0d polls", polls);
      errors = errors + 1;
    end
    if (status[1] !== 1'b0) begin
      $display("bist: FAIL running reads %b", status[1]);
      errors = errors + 1;
    end
    if (status[2] !== 1'b0) begin
      $display("bist: FAIL aborted reads %b", status[2]);
      errors = errors + 1;
    end
    if (status[3] !== 1'b0 || status[127:124] !== 4'h0) begin
      $display("bist: FAIL reserved bits read %b %h", status[3], status[127:124]);
      errors = errors + 1;
    end
    if (status[123:112] !== MASK) begin
      $display("bist: FAIL mask reads %h", status[123:112]);
      errors = errors + 1;
    end
    for (m = 0; m < MACROS; m = m + 1) begin
      if (status[4 + m] === expected_fails[m] && status[16 + 8 * m +: 8] === expected_addresses[8 * m +: 8]) begin
        $display("macro %0d PASS fail %b first failing address %0d", m, status[4 + m], status[16 + 8 * m +: 8]);
      end else begin
        $display("macro %0d FAIL fail %b first failing address %0d, expected fail %b address %0d", m, status[4 + m],
                 status[16 + 8 * m +: 8], expected_fails[m], expected_addresses[8 * m +: 8]);
        errors = errors + 1;
      end
    end
    $display("bist: done after %0d polls, %0d cycles from the start to the first read of the done status, polled every %0d cycles",
             polls, cycles, $rtoi(131 * TCK_PERIOD / CLK_PERIOD));
    if (cycles > CYCLE_LIMIT) begin
      $display("bist: FAIL %0d cycles, over the limit of %0d", cycles, CYCLE_LIMIT);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BIST FINAL PASS faults %0d cycles %0d", faults, cycles);
    end else begin
      $display("BIST FINAL FAIL faults %0d errors %0d", faults, errors);
    end
    $finish;
  end

endmodule
