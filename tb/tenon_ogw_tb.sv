// Tenon-OGW top-level testbench

`timescale 1ns/1ps

module tenon_ogw_tb;

  localparam int MAX_ENTRIES = 32768;
  localparam int CREDITS = 16;
  localparam int MACROS = 12;
  localparam int MACRO_LOOKUPS = 6;
  localparam logic [31:0] IDCODE = 32'h10A7E001;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN = 4'h2;
  localparam logic [3:0] IR_BIST = 4'h3;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Credit return policies of the punt consumer
  typedef enum int {CREDIT_PROMPT, CREDIT_WITHHOLD, CREDIT_RANDOM, CREDIT_TRICKLE} credit_mode_t;

  // Forwarding policies
  typedef enum int {HOUT_READY, HOUT_RANDOM, HOUT_STALLED} hout_mode_t;

  // Packet roles found by matching the vectors
  typedef enum int {ROLE_CONFIG, ROLE_REPLY, ROLE_FORWARD, ROLE_PUNT} role_t;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hin_valid = 1'b0;
  logic         hin_ready;
  logic [255:0] hin_data = '0;
  logic         hin_last = 1'b0;
  logic [4:0]   hin_empty = '0;
  logic [63:0]  hin_meta = '0;
  logic         hout_valid;
  logic         hout_ready = 1'b1;
  logic [255:0] hout_data;
  logic         hout_last;
  logic [4:0]   hout_empty;
  logic [63:0]  hout_meta;
  logic         punt_valid;
  logic [63:0]  punt_data;
  logic         punt_last;
  logic         punt_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;

  tenon_ogw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hin_valid   (hin_valid),
    .hin_ready   (hin_ready),
    .hin_data    (hin_data),
    .hin_last    (hin_last),
    .hin_empty   (hin_empty),
    .hin_meta    (hin_meta),
    .hout_valid  (hout_valid),
    .hout_ready  (hout_ready),
    .hout_data   (hout_data),
    .hout_last   (hout_last),
    .hout_empty  (hout_empty),
    .hout_meta   (hout_meta),
    .punt_valid  (punt_valid),
    .punt_data   (punt_data),
    .punt_last   (punt_last),
    .punt_credit (punt_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n)
  );

  ogw_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.943;
  longint watchdog_cycles = 400000;
  logic trace = 1'b0;
  int walk_lead_cycles = 12;

  // Error count and the first mismatch
  int errors = 0;
  string first_error = "";

  // Cycle count, advanced on every clk rising edge
  longint cycle = 0;

  // Pseudo-random streams, one per consumer so that their draws stay independent
  int unsigned random_gap = 1;
  int unsigned random_ready = 2;
  int unsigned random_credit = 3;

  // Vector streams
  logic [335:0] input_beats[$];
  logic [335:0] expected_beats[$];
  logic [67:0]  expected_flits[$];
  logic [335:0] beat_file [0:MAX_ENTRIES];
  logic [67:0]  flit_file [0:MAX_ENTRIES];
  longint       param_file [0:255];
  int           param_count = 0;

  // Packet index of the loaded streams
  int           input_packet_start[$];
  int           input_packet_beats[$];
  logic [63:0]  input_packet_meta[$];
  role_t        input_packet_role[$];
  int           input_packet_output[$];
  int           input_packet_message[$];
  int           output_packet_start[$];
  int           output_packet_input[$];
  int           message_start[$];
  int           message_length[$];
  logic [7:0]   message_kind[$];
  int           message_packet[$];
  logic         index_valid = 1'b0;

  // Driver state
  logic         driver_enable = 1'b0;
  logic         random_gaps = 1'b0;
  int           input_position = 0;
  int           gap_target = -1;
  int           idle_count = 0;
  int           beat_in_packet = 0;
  int           input_packets_taken = 0;
  longint       input_first_cycle[$];
  longint       last_packet_cycle = -100;
  realtime      last_beat_time = 0.0;

  // Closed-input window check
  logic         input_closed_check = 1'b0;

  // Ready-rise measurement after a core reset
  logic         ready_watch = 1'b0;
  longint       ready_release_cycle = 0;
  longint       ready_rise_cycle = -1;
  logic         ready_rise_taken = 1'b0;

  // Forwarding monitor state
  hout_mode_t   hout_mode = HOUT_READY;
  int           output_position = 0;
  int           output_beat_index = 0;
  int           output_packets_done = 0;
  longint       output_first_cycle[$];
  logic         held_valid = 1'b0;
  logic         held_ready = 1'b0;
  logic [255:0] held_data = '0;
  logic         held_last = 1'b0;
  logic [4:0]   held_empty = '0;
  logic [63:0]  held_meta = '0;
  logic         protocol_armed = 1'b0;

  // Punt monitor and consumer state
  credit_mode_t credit_mode = CREDIT_PROMPT;
  int           credit_count = CREDITS;
  int           credit_owed = 0;
  int           extra_pulses = 0;
  int           punt_position = 0;
  int           message_flit_index = 0;
  int           messages_started = 0;
  int           messages_done = 0;
  int           flits_since_reset = 0;

  // Reset checks
  logic         reset_check_armed = 1'b0;

  // BIST register fields
  function automatic logic [127:0] bist_word(input logic start, input logic [11:0] mask);
    logic [127:0] word;
    word = '0;
    word[0] = start;
    word[123:112] = mask;
    return word;
  endfunction

  // Step a xorshift generator
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Record an error, printing the first few in full
  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = $sformatf("%0t ns: %s", $realtime, message);
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, message);
    if (errors == 21) $display("ERROR further errors are counted but not printed");
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    check_write_allowances();
    if (tap.edge_errors > 0) fail($sformatf("tdo changed on a rising tck edge %0d times", tap.edge_errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error at %s", first_error);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Clock and watchdog
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Outputs must stay low while rst_n is low
  always @(posedge clk or negedge clk) begin
    if (reset_check_armed && !rst_n) check_reset_outputs("in reset");
  end

  function automatic void check_reset_outputs(input string moment);
    if (hin_ready) fail($sformatf("hin_ready high %s", moment));
    if (hout_valid) fail($sformatf("hout_valid high %s", moment));
    if (punt_valid) fail($sformatf("punt_valid high %s", moment));
  endfunction

  // Header-in driver
  always @(posedge clk) begin : driver
    logic taken;
    logic [335:0] beat;
    int gap;

    taken = hin_valid && hin_ready;

    // Check the closed-input window
    if (input_closed_check && hin_ready) fail("hin_ready high while BIST is starting or running");

    // Measure the first ready after a core reset
    if (ready_watch && hin_ready) begin
      ready_watch = 1'b0;
      ready_rise_cycle = cycle;
      ready_rise_taken = hin_valid;
    end

    // Record a taken beat
    if (taken) begin
      if (trace) $display("TRACE %0t ns: hin last %b empty %0d meta %h data %h", $realtime, hin_last, hin_empty, hin_meta,
                          hin_data);
      if (beat_in_packet == 0) begin
        if (cycle - last_packet_cycle < 4) begin
          fail($sformatf("packet %0d taken %0d cycles after the previous one", input_packets_taken,
                         cycle - last_packet_cycle));
        end
        last_packet_cycle = cycle;
        input_first_cycle.push_back(cycle);
      end
      if (hin_last) begin
        beat_in_packet = 0;
        input_packets_taken++;
        last_beat_time = $realtime;
      end else begin
        beat_in_packet++;
      end
      input_position++;
      idle_count = 0;
      gap_target = -1;
    end

    // Offer the next beat after its gap
    if (!driver_enable) begin
      if (taken) hin_valid <= 1'b0;
    end else if (!hin_valid || taken) begin
      if (input_position < input_beats.size()) begin
        beat = input_beats[input_position];
        if (gap_target < 0) begin
          gap = int'(beat[335:328]);
          if (random_gaps && (next_random(random_gap) % 4 == 0)) gap += int'(next_random(random_gap) % 4);
          gap_target = gap;
        end
        if (idle_count >= gap_target) begin
          hin_valid <= 1'b1;
          hin_last <= beat[325];
          hin_empty <= beat[324:320];
          hin_meta <= beat[319:256];
          hin_data <= beat[255:0];
        end else begin
          hin_valid <= 1'b0;
          idle_count++;
        end
      end else begin
        hin_valid <= 1'b0;
      end
    end
  end

  // Forwarding ready policy
  always @(posedge clk) begin
    case (hout_mode)
      HOUT_READY: hout_ready <= 1'b1;
      HOUT_STALLED: hout_ready <= 1'b0;
      default: hout_ready <= (next_random(random_ready) % 8) < 5;
    endcase
  end

  // Forwarding monitor
  always @(posedge clk) begin : forward_monitor
    logic [335:0] expected;
    logic [255:0] used;
    string where;

    // Check the valid/ready protocol outside reset
    if (protocol_armed && rst_n) begin
      if (held_valid && !held_ready) begin
        if (!hout_valid) begin
          fail("hout_valid fell before the beat was taken");
        end else if (hout_data !== held_data || hout_last !== held_last || hout_empty !== held_empty
                     || hout_meta !== held_meta) begin
          fail("hout beat changed while hout_ready was low");
        end
      end
      if (output_beat_index != 0 && hout_ready && !hout_valid) begin
        fail($sformatf("gap inside forwarded packet %0d at beat %0d", output_packets_done, output_beat_index));
      end
    end

    // Compare each taken beat with the next expected one
    if (hout_valid && hout_ready) begin
      if (trace) $display("TRACE %0t ns: hout last %b empty %0d meta %h data %h", $realtime, hout_last, hout_empty,
                          hout_meta, hout_data);
      where = $sformatf("hout packet %0d (input packet %0d) beat %0d", output_packets_done,
                        (output_packets_done < output_packet_input.size()) ? output_packet_input[output_packets_done] : -1,
                        output_beat_index);
      if (output_position >= expected_beats.size()) begin
        fail($sformatf("%s: extra beat (meta %h)", where, hout_meta));
      end else begin
        expected = expected_beats[output_position];
        used = '1;
        if (expected[325]) used = used << (8 * expected[324:320]);
        // Bit 326 marks a beat read from the header buffer in scan mode, whose data is its write data and not the beat
        if (expected[326]) used = '0;
        if ((hout_data & used) !== (expected[255:0] & used)) begin
          fail($sformatf("%s field data: expected %h got %h", where, expected[255:0] & used, hout_data & used));
        end
        if (hout_meta !== expected[319:256]) begin
          fail($sformatf("%s field meta: expected %h got %h", where, expected[319:256], hout_meta));
        end
        if (hout_last !== expected[325]) begin
          fail($sformatf("%s field last: expected %b got %b", where, expected[325], hout_last));
        end
        if (hout_empty !== expected[324:320]) begin
          fail($sformatf("%s field empty: expected %0d got %0d", where, expected[324:320], hout_empty));
        end
      end
      if (output_beat_index == 0) output_first_cycle.push_back(cycle);
      if (hout_last) begin
        output_beat_index = 0;
        output_packets_done++;
      end else begin
        output_beat_index++;
      end
      output_position++;
    end

    held_valid = hout_valid;
    held_ready = hout_ready;
    held_data = hout_data;
    held_last = hout_last;
    held_empty = hout_empty;
    held_meta = hout_meta;
    protocol_armed = rst_n;
  end

  // Punt monitor, credit count and consumer
  always @(posedge clk) begin : punt_monitor
    logic [67:0] expected;
    logic give;
    string where;

    if (!rst_n) begin
      credit_count = CREDITS;
    end else begin

      // Spend a credit per flit
      if (punt_valid) begin
        if (trace) $display("TRACE %0t ns: punt last %b data %h", $realtime, punt_last, punt_data);
        where = $sformatf("punt message %0d (input packet %0d) flit %0d", messages_done,
                          (messages_done < message_packet.size()) ? message_packet[messages_done] : -1, message_flit_index);
        if (credit_count == 0) fail($sformatf("%s sent without a credit", where));
        else credit_count--;
        if (punt_position >= expected_flits.size()) begin
          fail($sformatf("%s: extra flit %h", where, punt_data));
        end else begin
          expected = expected_flits[punt_position];
          // Bit 67 marks a flit that must differ from the stored value, as in scan mode
          if (expected[67]) begin
            if (punt_data === expected[63:0]) begin
              fail($sformatf("%s field data: the stored value %h came back in scan mode", where, punt_data));
            end
          end else if (punt_data !== expected[63:0]) begin
            fail($sformatf("%s field data: expected %h got %h", where, expected[63:0], punt_data));
          end
          if (punt_last !== expected[64]) begin
            fail($sformatf("%s field last: expected %b got %b", where, expected[64], punt_last));
          end
        end
        if (message_flit_index == 0) messages_started++;
        if (punt_last) begin
          message_flit_index = 0;
          messages_done++;
        end else begin
          message_flit_index++;
        end
        punt_position++;
        flits_since_reset++;
        credit_owed++;
      end

      // Gain a credit per pulse, saturating
      if (punt_credit && credit_count < CREDITS) credit_count++;
    end

    // Return credits as the consumer frees its queue
    case (credit_mode)
      CREDIT_PROMPT: give = credit_owed > 0;
      CREDIT_RANDOM: give = credit_owed > 0 && (next_random(random_credit) % 4 == 0);
      CREDIT_TRICKLE: give = credit_owed > 0 && (cycle % 4 == 0);
      default: give = 1'b0;
    endcase
    if (extra_pulses > 0) begin
      extra_pulses--;
      punt_credit <= 1'b1;
    end else begin
      if (give) credit_owed--;
      punt_credit <= give;
    end
  end

  // Macro enable monitor
  // A macro is read only for a lookup, a configuration read or a header beat that leaves, besides writes and BIST. With
  // hin_ready high no reset, table clear or BIST is in progress, so once every vector has been sent and answered a read
  // has nothing behind it. The models count reads on the rising edge, so the monitor compares the counts on the falling
  // edge.
  logic         enable_quiet = 1'b0;
  longint       enable_reads [MACROS];
  longint       power_up_reads [MACROS];

  always @(negedge clk) begin : enable_monitor
    for (int m = 0; m < MACROS; m++) begin
      if (enable_quiet && ogw_fault_pkg::read_count[m] != enable_reads[m]) begin
        fail($sformatf("macro %0d enabled in a cycle with no item, no write and no BIST access", m));
      end
      enable_reads[m] = ogw_fault_pkg::read_count[m];
    end
    enable_quiet = rst_n && hin_ready && input_position == input_beats.size() && beat_in_packet == 0
                   && output_position == expected_beats.size() && punt_position == expected_flits.size();
  end

  // Macro write monitor
  // A macro is written only by the table clear after a reset or a BIST run, by a configuration write that names it, by
  // March C- on a selected macro, or, for the header buffer banks, with a beat that the block takes. Each beat among the
  // first eight of a packet allows one write of every bank, and each write command among them one write of the way
  // that it names, or of both template copies. A write spends an allowance of its macro. Any other write must fall in
  // the clear window after a reset, for the table macros, or in a BIST window. Edges with rst_n low are left to the
  // reset monitor. The allowances are counted on the rising edge that takes the beat and spent on the falling edge after
  // the write, so a write in the cycle after its beat finds its allowance.
  localparam logic [MACROS-1:0] TABLE_MACROS = MACROS'((1 << ogw_pkg::MACRO_BUFFER_0) - 1);

  longint           write_allowance [MACROS];
  longint           monitor_writes [MACROS];
  longint           clear_writes [MACROS];
  logic             edge_in_reset = 1'b0;
  int               allowance_beat = 0;
  logic             allowance_configuration = 1'b0;
  logic             clear_window = 1'b0;
  logic             bist_window = 1'b0;
  logic             bist_window_stopped = 1'b0;
  logic [MACROS-1:0] bist_window_mask = '0;
  realtime          bist_window_time = 0.0;
  logic             bist_start_pending = 1'b0;
  logic [MACROS-1:0] bist_start_mask = '0;
  realtime          bist_start_armed_time = 0.0;
  longint           writes_spent = 0;
  longint           writes_cleared = 0;
  longint           writes_in_bist = 0;

  // Open a BIST window on the Update-DR of the next start that the bench shifts
  function automatic void expect_bist_start(input logic [MACROS-1:0] mask);
    bist_start_pending = 1'b1;
    bist_start_mask = mask;
    bist_start_armed_time = $realtime;
  endfunction

  // Count the writes that the beats taken at hin allow
  always @(posedge clk) begin : write_allowances
    edge_in_reset = !rst_n;
    if (!rst_n) begin
      allowance_beat = 0;
    end else if (hin_valid && hin_ready) begin
      if (allowance_beat == 0) allowance_configuration = hin_meta[63];
      if (allowance_beat < 8) begin
        for (int m = ogw_pkg::MACRO_BUFFER_0; m < MACROS; m++) write_allowance[m]++;
        if (allowance_configuration && hin_data[255:248] == 8'h01) begin
          if (hin_data[247:240] == 8'd0 && hin_data[239:232] < 8'd4) begin
            write_allowance[ogw_pkg::MACRO_TUNNEL_0 + int'(hin_data[233:232])]++;
          end
          if (hin_data[247:240] == 8'd1 && hin_data[239:232] < 8'd2) begin
            write_allowance[ogw_pkg::MACRO_CLASS_0 + int'(hin_data[232])]++;
          end
          if (hin_data[247:240] == 8'd2) begin
            write_allowance[ogw_pkg::MACRO_TEMPLATE_0]++;
            write_allowance[ogw_pkg::MACRO_TEMPLATE_0 + 1]++;
          end
        end
      end
      allowance_beat = hin_last ? 0 : allowance_beat + 1;
    end
  end

  // Open the clear window when rst_n rises
  always @(posedge rst_n) begin
    clear_window = 1'b1;
    foreach (clear_writes[m]) clear_writes[m] = 0;
  end

  always @(negedge clk) begin : write_monitor
    logic [MACROS-1:0] free;
    longint writes;

    // Open a BIST window on the start's update, and note a TAP reset that stops the run
    if (bist_start_pending && tap.update_time > bist_start_armed_time) begin
      bist_start_pending = 1'b0;
      bist_window = 1'b1;
      bist_window_stopped = 1'b0;
      bist_window_mask = bist_start_mask;
      bist_window_time = tap.update_time;
    end
    if (bist_window && tap.reset_time > bist_window_time) bist_window_stopped = 1'b1;

    // Check the writes of the last rising edge
    // A start with no macro selected leaves the tables unchanged, and any other run clears every table after March C-.
    free = '0;
    if (clear_window) free |= TABLE_MACROS;
    if (bist_window && bist_window_mask != '0) free |= bist_window_mask | TABLE_MACROS;
    for (int m = 0; m < MACROS; m++) begin
      writes = ogw_fault_pkg::write_count[m] - monitor_writes[m];
      monitor_writes[m] = ogw_fault_pkg::write_count[m];
      if (edge_in_reset || writes == 0) continue;
      if (clear_window) clear_writes[m] += writes;
      while (writes > 0 && write_allowance[m] > 0) begin
        writes--;
        write_allowance[m]--;
        writes_spent++;
      end
      if (writes > 0 && !free[m]) begin
        fail($sformatf("macro %0d written in a cycle with no table clear, configuration write, BIST run or header beat",
                       m));
      end else if (clear_window && TABLE_MACROS[m]) begin
        writes_cleared += writes;
      end else begin
        writes_in_bist += writes;
      end
    end

    // Drop the allowances and the BIST window in reset, since the reset ends every transfer and run
    if (edge_in_reset) begin
      foreach (write_allowance[m]) write_allowance[m] = 0;
      bist_window = 1'b0;
    end

    // Close the clear window once a beat can be taken, after one write of every table entry
    if (clear_window && !edge_in_reset && hin_ready) begin
      clear_window = 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        if (clear_writes[m] != (TABLE_MACROS[m] ? 256 : 0)) begin
          fail($sformatf("macro %0d written %0d times by the table clear after a reset, expected %0d", m,
                         clear_writes[m], TABLE_MACROS[m] ? 256 : 0));
        end
      end
    end

    // Close the window of a stopped run once the input takes a first beat again, after the run's table clear
    if (bist_window && bist_window_stopped && hin_ready && allowance_beat == 0) bist_window = 1'b0;
  end

  // Check that every allowed write was made
  function automatic void check_write_allowances();
    $display("[%s] macro writes: %0d for beats and write commands, %0d by table clears after a reset, %0d in BIST runs",
             test_name, writes_spent, writes_cleared, writes_in_bist);
    for (int m = 0; m < MACROS; m++) begin
      if (write_allowance[m] != 0) begin
        fail($sformatf("macro %0d: %0d writes for configuration writes or header beats taken were never made", m,
                       write_allowance[m]));
      end
    end
  endfunction

  // Forwarded data in scan mode
  // In scan mode each SRAM wrapper returns the write data of the request cycle in place of the macro output, and the
  // header buffer's write data is the input's beat register, which loads every beat offered at hin. Each beat forwarded
  // in scan mode therefore carries the data of a beat offered before it, though not in the order of the stream, and the
  // monitor counts the beats whose data leaves the stream's order to show that the bypass was in use.
  logic         scan_data_check = 1'b0;
  logic [255:0] scan_offered[$];
  int           scan_output_index = 0;
  int           scan_beats_checked = 0;
  int           scan_beats_reordered = 0;

  always @(posedge clk) begin : scan_data_monitor
    logic found;
    if (scan_data_check && rst_n && hout_valid && hout_ready) begin
      found = 1'b0;
      foreach (scan_offered[i]) if (scan_offered[i] === hout_data) found = 1'b1;
      if (!found) fail($sformatf("beat forwarded in scan mode carries %h, which no beat offered at hin held", hout_data));
      if (scan_output_index < expected_beats.size() && hout_data !== expected_beats[scan_output_index][255:0]) begin
        scan_beats_reordered++;
      end
      scan_beats_checked++;
      scan_output_index++;
    end
    if (scan_data_check && hin_valid) scan_offered.push_back(hin_data);
  end

  // Load vector files; entry 0 keeps its all-ones mark when a file is missing
  function automatic int read_beat_file(input string path);
    int count;
    beat_file[0] = '1;
    $readmemh(path, beat_file);
    count = int'(beat_file[0][31:0]);
    if (beat_file[0][335:32] != 0 || count < 0 || count > MAX_ENTRIES) begin
      fail($sformatf("missing vector file or bad entry count: %s", path));
      return 0;
    end
    return count;
  endfunction

  function automatic void append_input(input string path);
    int count;
    count = read_beat_file(path);
    for (int i = 1; i <= count; i++) input_beats.push_back(beat_file[i]);
  endfunction

  function automatic void append_expected_beats(input string path);
    int count;
    count = read_beat_file(path);
    for (int i = 1; i <= count; i++) expected_beats.push_back(beat_file[i]);
  endfunction

  function automatic void append_expected_flits(input string path);
    int count;
    flit_file[0] = '1;
    $readmemh(path, flit_file);
    count = int'(flit_file[0][31:0]);
    if (flit_file[0][67:32] != 0 || count < 0 || count > MAX_ENTRIES) begin
      fail($sformatf("missing vector file or bad entry count: %s", path));
      return;
    end
    for (int i = 1; i <= count; i++) expected_flits.push_back(flit_file[i]);
  endfunction

  function automatic void read_params(input string path);
    for (int i = 0; i <= 255; i++) param_file[i] = -1;
    $readmemh(path, param_file);
    param_count = int'(param_file[0]);
    if (param_count < 0) fail($sformatf("missing parameter file: %s", path));
  endfunction

  // Append one run's vectors, suffix "" for a single phase or "_1" for the second
  function automatic void append_case(input string run, input string suffix);
    string folder;
    folder = {case_root, "/", run, "/"};
    append_input({folder, "in", suffix, ".hex"});
    append_expected_beats({folder, "out", suffix, ".hex"});
    append_expected_flits({folder, "punt", suffix, ".hex"});
    index_streams();
    $display("[%s] loaded %s%s: %0d input beats in %0d packets, %0d output beats, %0d punt flits", test_name, run,
             suffix, input_beats.size(), input_packet_start.size(), expected_beats.size(), expected_flits.size());
  endfunction

  // Count the valid reads of a configuration packet
  function automatic int configuration_reads(input int packet);
    int reads;
    logic [255:0] data;
    reads = 0;
    for (int b = 0; b < input_packet_beats[packet] && b < 8; b++) begin
      data = input_beats[input_packet_start[packet] + b][255:0];
      if (data[255:248] == 8'h02) begin
        if (data[247:240] == 8'd0 && data[239:232] < 8'd4) reads++;
        if (data[247:240] == 8'd1 && data[239:232] < 8'd2) reads++;
        if (data[247:240] == 8'd2 && data[239:232] < 8'd2) reads++;
      end
    end
    return reads;
  endfunction

  // Byte of an input packet, zero past its first eight beats
  function automatic logic [7:0] packet_byte(input int packet, input int offset);
    int beat;
    beat = offset / 32;
    if (beat >= input_packet_beats[packet] || beat >= 8) return 8'd0;
    return input_beats[input_packet_start[packet] + beat][255 - 8 * (offset % 32) -: 8];
  endfunction

  // Count the options of a Geneve packet that the walk reads, up to the one that reaches the end of the option area
  function automatic int walked_options(input int packet);
    logic [7:0] field;
    int tunnel;
    int area_words;
    int word;
    int options;
    tunnel = ({packet_byte(packet, 12), packet_byte(packet, 13)} == 16'h8100) ? 18 : 14;
    tunnel += ({packet_byte(packet, tunnel - 2), packet_byte(packet, tunnel - 1)} == 16'h86DD) ? 48 : 28;
    field = packet_byte(packet, tunnel);
    area_words = int'(field[5:0]);
    word = 0;
    options = 0;
    while (word < area_words) begin
      field = packet_byte(packet, tunnel + 8 + 4 * word + 3);
      options++;
      word += 1 + int'(field[4:0]);
    end
    return options;
  endfunction

  // Check the reads of the tunnel and class macros against the packets of the run
  // Each VXLAN-GPE or Geneve packet reads every tunnel way once, each walked option reads both class ways once, and
  // each configuration read reads the way that it names. A Geneve packet punted with code 1 or 2 is not walked.
  function automatic void check_lookup_reads();
    longint expected [MACRO_LOOKUPS];
    longint reads;
    logic [255:0] data;
    logic [63:0] meta;
    logic [7:0] reason;
    int options;

    if (!index_valid) begin
      fail("macro reads: packets cannot be matched to the outputs");
      return;
    end
    foreach (expected[m]) expected[m] = 0;
    for (int p = 0; p < input_packet_start.size(); p++) begin
      options = 0;
      case (input_packet_role[p])
        ROLE_FORWARD: begin
          meta = expected_beats[output_packet_start[input_packet_output[p]]][319:256];
          if (meta[59:58] == 2'd1 || meta[59:58] == 2'd2) begin
            for (int w = 0; w < 4; w++) expected[w]++;
          end
          if (meta[59:58] == 2'd2) options = walked_options(p);
        end
        ROLE_PUNT: begin
          reason = expected_flits[message_start[input_packet_message[p]]][55:48];
          for (int w = 0; w < 4; w++) expected[w]++;
          if (reason >= 8'd3) options = walked_options(p);
        end
        default: begin
          for (int b = 0; b < input_packet_beats[p] && b < 8; b++) begin
            data = input_beats[input_packet_start[p] + b][255:0];
            if (data[255:248] == 8'h02 && data[247:240] == 8'd0 && data[239:232] < 8'd4) expected[data[233:232]]++;
            if (data[255:248] == 8'h02 && data[247:240] == 8'd1 && data[239:232] < 8'd2) expected[4 + data[232]]++;
          end
        end
      endcase
      expected[4] += options;
      expected[5] += options;
    end
    for (int m = 0; m < MACRO_LOOKUPS; m++) begin
      reads = ogw_fault_pkg::read_count[m] - power_up_reads[m];
      if (reads != expected[m]) begin
        fail($sformatf("macro %0d read %0d times, expected %0d for the packets and configuration reads", m, reads,
                       expected[m]));
      end
    end
    $display("[%s] lookup macro reads: tunnel ways %0d %0d %0d %0d, class ways %0d %0d", test_name, expected[0],
             expected[1], expected[2], expected[3], expected[4], expected[5]);
  endfunction

  // Index packets and messages, and match each input packet to its output packet or punt message
  function automatic void index_streams();
    int output_packet;
    int message;
    logic [63:0] meta;
    logic forward_match;
    logic punt_match;

    input_packet_start.delete();
    input_packet_beats.delete();
    input_packet_meta.delete();
    input_packet_role.delete();
    input_packet_output.delete();
    input_packet_message.delete();
    output_packet_start.delete();
    output_packet_input.delete();
    message_start.delete();
    message_length.delete();
    message_kind.delete();
    message_packet.delete();

    for (int i = 0; i < input_beats.size(); i++) begin
      if (i == 0 || input_beats[i - 1][325]) begin
        input_packet_start.push_back(i);
        input_packet_beats.push_back(0);
        input_packet_meta.push_back(input_beats[i][319:256]);
      end
      input_packet_beats[input_packet_beats.size() - 1]++;
    end
    for (int i = 0; i < expected_beats.size(); i++) begin
      if (i == 0 || expected_beats[i - 1][325]) begin
        output_packet_start.push_back(i);
        output_packet_input.push_back(-1);
      end
    end
    for (int i = 0; i < expected_flits.size(); i++) begin
      if (i == 0 || expected_flits[i - 1][64]) begin
        message_start.push_back(i);
        message_length.push_back(0);
        message_kind.push_back(expected_flits[i][63:56]);
        message_packet.push_back(-1);
      end
      message_length[message_length.size() - 1]++;
    end

    // Match in order: a packet is punted when the next punted-header message carries its hin_meta
    index_valid = 1'b1;
    output_packet = 0;
    message = 0;
    for (int p = 0; p < input_packet_start.size(); p++) begin
      meta = input_packet_meta[p];
      input_packet_output.push_back(-1);
      input_packet_message.push_back(-1);
      if (meta[63]) begin
        input_packet_role.push_back(ROLE_CONFIG);
        if (configuration_reads(p) > 0 && message < message_start.size() && message_kind[message] == 8'h02) begin
          input_packet_role[p] = ROLE_REPLY;
          input_packet_message[p] = message;
          message_packet[message] = p;
          message++;
        end
      end else begin
        forward_match = output_packet < output_packet_start.size()
                        && expected_beats[output_packet_start[output_packet]][311:256] == meta[55:0];
        punt_match = message < message_start.size() && message_kind[message] == 8'h01
                     && message_length[message] > 1
                     && expected_flits[message_start[message] + 1][63:0] == meta;
        if (punt_match && !forward_match) begin
          input_packet_role.push_back(ROLE_PUNT);
          input_packet_message[p] = message;
          message_packet[message] = p;
          message++;
        end else if (forward_match && !punt_match) begin
          input_packet_role.push_back(ROLE_FORWARD);
          input_packet_output[p] = output_packet;
          output_packet_input[output_packet] = p;
          output_packet++;
        end else begin
          input_packet_role.push_back(ROLE_FORWARD);
          index_valid = 1'b0;
        end
      end
    end
    if (output_packet != output_packet_start.size() || message != message_start.size()) index_valid = 1'b0;
  endfunction

  // Wait for the streams to finish, failing on no progress, then watch for extra beats
  task automatic drain(input string label, input int stall_limit = 4000, input int settle = 300);
    int quiet;
    int last_progress;
    int progress;
    quiet = 0;
    last_progress = -1;
    while ((input_position < input_beats.size() || output_position < expected_beats.size()
            || punt_position < expected_flits.size()) && quiet < stall_limit) begin
      @(posedge clk);
      progress = input_position + output_position + punt_position;
      if (progress == last_progress) quiet++;
      else quiet = 0;
      last_progress = progress;
    end
    if (input_position < input_beats.size()) begin
      fail($sformatf("%s: input stalled, %0d of %0d beats taken (packet %0d)", label, input_position,
                     input_beats.size(), input_packets_taken));
    end
    if (output_position < expected_beats.size()) begin
      fail($sformatf("%s: missing hout beats, %0d of %0d received (packet %0d beat %0d is the first missing)",
                     label, output_position, expected_beats.size(), output_packets_done, output_beat_index));
    end
    if (punt_position < expected_flits.size()) begin
      fail($sformatf("%s: missing punt flits, %0d of %0d received (message %0d flit %0d is the first missing)",
                     label, punt_position, expected_flits.size(), messages_done, message_flit_index));
    end
    repeat (settle) @(posedge clk);
    $display("[%s] %s: %0d packets in, %0d forwarded, %0d punt messages, cycle %0d", test_name, label,
             input_packets_taken, output_packets_done, messages_done, cycle);
  endtask

  // Clear the streams and every position, as when the environment is reset with the block
  function automatic void clear_streams();
    input_beats.delete();
    expected_beats.delete();
    expected_flits.delete();
    input_first_cycle.delete();
    output_first_cycle.delete();
    input_position = 0;
    gap_target = -1;
    idle_count = 0;
    beat_in_packet = 0;
    input_packets_taken = 0;
    last_packet_cycle = -100;
    output_position = 0;
    output_beat_index = 0;
    output_packets_done = 0;
    punt_position = 0;
    message_flit_index = 0;
    messages_started = 0;
    messages_done = 0;
    credit_owed = 0;
    index_streams();
  endfunction

  // Power-up resets of both domains
  // Hold trst_n with rst_n and release it first, so that no TAP state from before reset can start a BIST. The reset
  // monitor checks the macro accesses of this reset as of every other, and the lookup read check counts from the
  // reads taken after its first clk edge.
  task automatic power_up();
    #(0.25 * period_ns);
    rst_n = 1'b0;
    tap.trst_n = 1'b0;

    // Take the read counts after the first edge in reset, once the models have counted on it
    @(posedge clk);
    @(negedge clk);
    for (int m = 0; m < MACROS; m++) power_up_reads[m] = ogw_fault_pkg::read_count[m];
    @(posedge clk);
    reset_check_armed = 1'b1;
    repeat (8) @(posedge clk);
    @(posedge tck);
    #3.1;
    tap.trst_n = 1'b1;
    tap.edge_check = 1'b1;
    repeat (2) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;
    tap.reset_by_tms();
  endtask

  // Macro accesses in each core reset
  // At the first clk edge with rst_n low each macro sees its request register's value and may be read or written once,
  // as the interface specification allows, and from then until rst_n rises it stays idle. This holds for the power-up
  // reset, named "reset" in the messages, and for every core reset that a run applies after it. The models count on
  // the rising edge, so the counts after the first edge are taken on the falling edge.
  int           core_resets = 0;

  always @(negedge rst_n) begin : reset_access_monitor
    longint reads_before [MACROS];
    longint writes_before [MACROS];
    longint reads;
    longint writes;
    longint accesses;
    string name;

    name = (core_resets == 0) ? "reset" : $sformatf("core reset %0d", core_resets);
    core_resets++;
    for (int m = 0; m < MACROS; m++) begin
      reads_before[m] = ogw_fault_pkg::read_count[m];
      writes_before[m] = ogw_fault_pkg::write_count[m];
    end

    // Allow one access up to the first edge in reset
    @(posedge clk or posedge rst_n);
    if (!rst_n) begin
      @(negedge clk);
      for (int m = 0; m < MACROS; m++) begin
        reads = ogw_fault_pkg::read_count[m] - reads_before[m];
        writes = ogw_fault_pkg::write_count[m] - writes_before[m];
        if (reads + writes > 1) begin
          fail($sformatf("macro %0d accessed %0d times (%0d reads, %0d writes) by the first clk edge in %s", m,
                         reads + writes, reads, writes, name));
        end
        reads_before[m] = ogw_fault_pkg::read_count[m];
        writes_before[m] = ogw_fault_pkg::write_count[m];
      end
      if (!rst_n) @(posedge rst_n);
    end

    // Allow none from then until rst_n rises
    accesses = 0;
    for (int m = 0; m < MACROS; m++) begin
      reads = ogw_fault_pkg::read_count[m] - reads_before[m];
      writes = ogw_fault_pkg::write_count[m] - writes_before[m];
      accesses += reads + writes;
      if (reads + writes != 0) begin
        fail($sformatf("macro %0d accessed %0d times (%0d reads, %0d writes) in %s after the first clk edge", m,
                       reads + writes, reads, writes, name));
      end
    end
    $display("[%s] %s: %0d macro accesses from the first clk edge in reset to the rise of rst_n", test_name, name,
             accesses);
  end

  // Assert rst_n between clk edges, check the port gating, and release it between edges
  task automatic core_reset(input int low_cycles, input int credit_pulses, input string label);
    #(0.21 * period_ns);
    rst_n = 1'b0;
    #0.001;
    check_reset_outputs($sformatf("just after rst_n fell (%s)", label));
    credit_owed = 0;
    extra_pulses = credit_pulses;
    repeat (low_cycles) @(posedge clk);
    #(0.58 * period_ns);
    rst_n = 1'b1;
    ready_release_cycle = cycle;
    ready_rise_cycle = -1;
    ready_watch = 1'b1;
  endtask

  // Wait for hin_ready after a core reset and check its delay
  // The delay counts clk edges from the rise of rst_n to the first edge that samples hin_ready high, which is the first
  // edge that can take a beat. It must be exactly 260, with the release on the second edge and the table clear.
  task automatic check_ready_rise(input string label);
    longint delay;
    int waited;
    waited = 0;
    while (ready_watch && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (ready_watch) begin
      fail($sformatf("%s: hin_ready still low 2000 cycles after the reset", label));
      ready_watch = 1'b0;
      return;
    end
    delay = ready_rise_cycle - ready_release_cycle + 1;
    $display("[%s] %s: hin_ready rose on clk edge %0d after the release", test_name, label, delay);
    if (delay != 260) fail($sformatf("%s: hin_ready rose on clk edge %0d after the release, not on edge 260", label,
                                     delay));
  endtask

  // Offer the first beat of the input stream at once, ignoring its gap
  function automatic void offer_first_beat();
    logic [335:0] beat;
    beat = input_beats[0];
    hin_valid = 1'b1;
    hin_last = beat[325];
    hin_empty = beat[324:320];
    hin_meta = beat[319:256];
    hin_data = beat[255:0];
    gap_target = 0;
    idle_count = 0;
    driver_enable = 1'b1;
  endfunction

  // Withhold credits until a number of flits has been sent, and check that no more leave
  task automatic check_credit_limit(input int limit, input string label);
    int target;
    int quiet;
    int last;
    target = expected_flits.size() - punt_position;
    if (target > limit) target = limit;
    credit_mode = CREDIT_WITHHOLD;
    quiet = 0;
    last = -1;
    while (flits_since_reset < target && quiet < 4000) begin
      @(posedge clk);
      if (input_position + output_position + punt_position == last) quiet++;
      else quiet = 0;
      last = input_position + output_position + punt_position;
    end
    repeat (300) @(posedge clk);
    $display("[%s] %s: %0d flits sent on %0d credits", test_name, label, flits_since_reset, limit);
    if (flits_since_reset < target) begin
      fail($sformatf("%s: only %0d flits sent on %0d credits", label, flits_since_reset, limit));
    end
    if (flits_since_reset > limit) begin
      fail($sformatf("%s: %0d flits sent on %0d credits", label, flits_since_reset, limit));
    end
    credit_mode = CREDIT_PROMPT;
  endtask

  // TAP helpers
  task automatic select_instruction(input logic [3:0] code, input string label);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured !== 4'b0101) fail($sformatf("%s: IR captured %b, expected 0101", label, captured));
  endtask

  task automatic check_idcode(input string label);
    logic [127:0] captured;
    tap.shift_dr(32, 128'h0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("%s: IDCODE read %h", label, captured[31:0]));
  endtask

  task automatic bist_start(input logic [11:0] mask, output realtime update_time);
    logic [127:0] captured;
    expect_bist_start(mask);
    tap.shift_dr(128, bist_word(1'b1, mask), captured);
    update_time = tap.update_time;
  endtask

  // Poll the BIST register until done, writing the same mask with start clear
  task automatic bist_wait(input logic [11:0] mask, input string label, output logic [127:0] status,
                           output realtime done_time);
    int polls;
    polls = 0;
    status = '0;
    while (polls < 40) begin
      tap.shift_dr(128, bist_word(1'b0, mask), status);
      polls++;
      if (status[0]) break;
    end
    done_time = tap.first_bit_time;
    if (status[0]) bist_window = 1'b0;
    if (!status[0]) fail($sformatf("%s: BIST not done after %0d polls", label, polls));
    if (status[1]) fail($sformatf("%s: BIST running and done together", label));
  endtask

  function automatic int cycles_between(input realtime start, input realtime stop);
    return $rtoi((stop - start) / period_ns + 0.5);
  endfunction

  // Check a BIST status word field by field
  function automatic void check_bist_status(input logic [127:0] status, input logic done, input logic aborted,
                                            input logic [11:0] fails, input logic [95:0] addresses,
                                            input logic [11:0] mask, input string label);
    if (status[0] !== done) fail($sformatf("%s: BIST done %b, expected %b", label, status[0], done));
    if (status[1] !== 1'b0) fail($sformatf("%s: BIST running %b, expected 0", label, status[1]));
    if (status[2] !== aborted) fail($sformatf("%s: BIST aborted %b, expected %b", label, status[2], aborted));
    if (status[3] !== 1'b0 || status[127:124] !== 4'h0) fail($sformatf("%s: BIST reserved bits set", label));
    if (status[15:4] !== fails) fail($sformatf("%s: BIST fail bits %h, expected %h", label, status[15:4], fails));
    for (int m = 0; m < MACROS; m++) begin
      if (status[16 + 8 * m +: 8] !== addresses[8 * m +: 8]) begin
        fail($sformatf("%s: macro %0d first failing address %h, expected %h", label, m, status[16 + 8 * m +: 8],
                       addresses[8 * m +: 8]));
      end
    end
    if (status[123:112] !== mask) fail($sformatf("%s: BIST mask %h, expected %h", label, status[123:112], mask));
  endfunction

  // Drive, check and drain one run of vectors
  task automatic run_vectors(input string run);
    append_case(run, "");
    driver_enable = 1'b1;
    drain("traffic");
  endtask

  // Read the stream parameters of a figure run
  //   1 first packet of the stream (index in in.hex), 2 packets in the stream,
  //   3 sum of max(4, beats in, beats out, options) over the stream, 4 the same less the last packet,
  //   5 lone header for the latency (index in in.hex), 6 its index in out.hex
  function automatic bit stream_params(input string run);
    read_params({case_root, "/", run, "/params.hex"});
    if (param_count < 6 || param_file[2] < 2 || param_file[1] + param_file[2] > input_packet_start.size()) begin
      fail($sformatf("%s: params.hex does not describe a stream of the loaded packets", run));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Workload: throughput of the stream and latency of the lone header
  //   packet_cycles = (first beat taken of the last packet - first beat taken of the first) / (packets - 1)
  //   latency_cycles = first beat out of the lone header - its first beat taken
  task automatic run_workload();
    int first;
    int last;
    int lone;
    int lone_output;
    real packet_cycles;

    append_case("workload", "");
    if (!stream_params("workload")) finish_run();
    first = int'(param_file[1]);
    last = first + int'(param_file[2]) - 1;
    lone = int'(param_file[5]);
    lone_output = int'(param_file[6]);
    driver_enable = 1'b1;
    drain("traffic");

    if (input_first_cycle.size() <= last) finish_run();
    packet_cycles = real'(input_first_cycle[last] - input_first_cycle[first]) / real'(last - first);
    $display("FIGURE packet_cycles %0.3f", packet_cycles);
    if (lone >= input_first_cycle.size() || lone_output >= output_first_cycle.size()) begin
      fail("workload: the lone header was not forwarded");
    end else begin
      $display("FIGURE latency_cycles %0d", output_first_cycle[lone_output] - input_first_cycle[lone]);
    end
  endtask

  // Long: input cycles over the summed packet costs
  //   slot_ratio = (first beat taken of the last packet of the stream - first beat taken of its first packet)
  //                / (sum of max(4, beats in, beats out, options) over the stream less its last packet)
  task automatic run_long();
    int first;
    int last;
    real slot_ratio;

    append_case("long", "");
    if (!stream_params("long")) finish_run();
    first = int'(param_file[1]);
    last = first + int'(param_file[2]) - 1;
    driver_enable = 1'b1;
    drain("traffic");

    if (input_first_cycle.size() <= last) finish_run();
    slot_ratio = real'(input_first_cycle[last] - input_first_cycle[first]) / real'(param_file[4]);
    $display("[long] %0d cycles for a cost of %0d", input_first_cycle[last] - input_first_cycle[first], param_file[4]);
    $display("FIGURE slot_ratio %0.4f", slot_ratio);
  endtask

  // Forwarding goes on while a punted header waits for credits
  task automatic run_punt();
    int chosen;
    int best;
    int behind;
    int stop;
    int required;
    int budget;
    int waited;

    append_case("punt", "");
    if (!index_valid) begin
      fail("punt vectors: packets cannot be matched to the outputs");
      finish_run();
    end

    // Pick the longest run of forwarded headers behind a punted header, preferring one that cannot fit the credits
    chosen = -1;
    best = -1;
    for (int m = 0; m < message_start.size(); m++) begin
      if (message_kind[m] == 8'h01) begin
        stop = (m + 1 < message_start.size()) ? message_packet[m + 1] : input_packet_start.size();
        behind = 0;
        for (int p = message_packet[m] + 1; p < stop; p++) begin
          if (input_packet_role[p] == ROLE_FORWARD) behind++;
        end
        if (behind > 0 && message_length[m] > CREDITS) behind += 100000;
        if (behind > 0 && behind > best) begin
          best = behind;
          chosen = m;
        end
      end
    end
    if (chosen < 0) begin
      fail("punt vectors: no forwarded header behind a punted header");
      finish_run();
    end

    // Find the forwarded packets that must leave while the credits are withheld
    stop = (chosen + 1 < message_start.size()) ? message_packet[chosen + 1] : input_packet_start.size();
    required = 0;
    budget = 400;
    for (int p = message_packet[chosen] + 1; p < stop; p++) begin
      if (input_packet_role[p] == ROLE_FORWARD) begin
        required = input_packet_output[p] + 1;
        budget += 8 * (input_packet_beats[p] > 4 ? input_packet_beats[p] : 4);
      end
    end
    $display("[punt] credits withheld from message %0d (packet %0d, %0d flits); output must reach %0d packets",
             chosen, message_packet[chosen], message_length[chosen], required);

    // Withhold credits from the first flit of the chosen message
    driver_enable = 1'b1;
    waited = 0;
    while (messages_started <= chosen && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    credit_mode = CREDIT_WITHHOLD;
    waited = 0;
    while (output_packets_done < required && waited < budget) begin
      @(posedge clk);
      waited++;
    end
    if (output_packets_done < required) begin
      fail($sformatf("forwarding stopped while punt message %0d waited for credits: %0d of %0d packets left",
                     chosen, output_packets_done, required));
    end else begin
      $display("[punt] %0d packets forwarded while message %0d waited (%0d of its %0d flits sent)", required, chosen,
               punt_position - message_start[chosen], message_length[chosen]);
    end
    repeat (200) @(posedge clk);
    credit_mode = CREDIT_PROMPT;
    drain("traffic");
  endtask

  // Credit saturation at 16, then slow and bursty credit returns
  task automatic run_credits();
    append_case("punt", "");
    extra_pulses = 6;
    repeat (10) @(posedge clk);
    flits_since_reset = 0;
    driver_enable = 1'b1;
    check_credit_limit(CREDITS, "after extra pulses at a full count");
    credit_mode = CREDIT_RANDOM;
    hout_mode = HOUT_RANDOM;
    drain("traffic", 8000);
  endtask

  // Random hout_ready, input gaps and credit returns
  task automatic run_backpressure();
    hout_mode = HOUT_RANDOM;
    random_gaps = 1'b1;
    credit_mode = CREDIT_RANDOM;
    run_vectors("backpressure");
  endtask

  // Core reset mid-header and mid-punt, then TAP resets in traffic and in a shift
  task automatic run_reset();
    int waited;
    logic [127:0] captured;

    append_case("reset", "");
    credit_mode = CREDIT_TRICKLE;
    driver_enable = 1'b1;

    // Wait for a cycle inside both a header and a punt message
    waited = 0;
    do begin
      @(posedge clk);
      #(0.1 * period_ns);
      waited++;
    end while (!(beat_in_packet > 0 && message_flit_index > 0) && waited < 20000);
    if (waited >= 20000) begin
      fail("reset: no cycle inside both a header and a punt message");
      finish_run();
    end
    $display("[reset] rst_n falls in beat %0d of input packet %0d and flit %0d of punt message %0d", beat_in_packet,
             input_packets_taken, message_flit_index, messages_done);

    // Reset the block and its neighbours, returning credit pulses during the reset
    driver_enable = 1'b0;
    clear_streams();
    credit_mode = CREDIT_WITHHOLD;
    core_reset(24, 5, "mid-header and mid-punt");
    flits_since_reset = 0;

    // Offer the first beat of phase 1 at once; a reply of 25 flits at its end makes the credit check exact
    append_case("reset", "_1");
    append_unwritten_reads();
    offer_first_beat();
    check_ready_rise("core reset");
    if (!ready_rise_taken) fail("reset: the first beat was not offered when hin_ready rose");

    // Check the credit count and TAP resets while phase 1 runs
    fork
      check_credit_limit(CREDITS, "after the core reset");
      begin
        repeat (20) @(posedge clk);
        tap.reset_by_trst();
        tap.idle(1);
        check_idcode("TAP reset in traffic");
        select_instruction(IR_BIST, "BIST select");
        tap.enter_shift_dr(40, {32{4'hA}}, captured);
        tap.reset_by_trst();
        tap.idle(1);
        check_idcode("TAP reset in a shift");
        select_instruction(IR_BIST, "BIST select");
        tap.shift_dr(128, 128'h0, captured);
        if (captured !== 128'h0) fail($sformatf("BIST register not cleared by the TAP reset: %h", captured));
      end
    join
    drain("phase 1");
  endtask

  // Tunnel reads do not return the stored entry in scan mode, and return it again after it
  task automatic check_scan_reads();
    logic [127:0] captured;
    logic [23:0] entries[$];
    logic [127:0] fields[$];
    logic [127:0] expected[$];
    logic [127:0] entry;
    logic [23:0] ways[$];
    logic [127:0] way_fields[$];
    logic [127:0] way_returns[$];
    logic [127:0] field;

    $display("[tap] tunnel reads in scan mode");
    entry = 128'h8123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978;
    driver_enable = 1'b1;

    // Write an entry and read it back
    entries.push_back(24'h00_02_77);
    fields.push_back(entry);
    append_writes(entries, fields);
    fields = '{128'h0};
    expected = '{entry};
    append_reads(entries, fields, expected);
    drain("tunnel entry written", 4000, 20);

    // Write another entry, so that the configuration store no longer holds the first one's data
    append_writes('{24'h00_00_10}, '{128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210});
    drain("second tunnel entry written", 4000, 20);

    // Read the first in scan mode, where the wrappers return write data in place of the entry
    tap.shift_dr(1, 128'h1, captured);
    fields = '{128'h5A5A_0F0F_C3C3_9696_A5A5_F0F0_3C3C_6969};
    append_reads(entries, fields, expected);
    expected_flits[expected_flits.size() - 1][67] = 1'b1;
    expected_flits[expected_flits.size() - 2][67] = 1'b1;
    drain("reads in scan mode", 4000, 20);

    // Read every tunnel way, class way and template copy back to back in scan mode, with a pattern and its complement
    // Each read returns the data field of its own command, which the wrapper's bypass register holds for one cycle.
    $display("[tap] reads of every way and copy in scan mode");
    ways = '{24'h00_00_31, 24'h00_01_32, 24'h00_02_33, 24'h00_03_34, 24'h01_00_35, 24'h01_01_36, 24'h02_00_37,
             24'h02_01_38};
    for (int pass = 0; pass < 2; pass++) begin
      way_fields.delete();
      way_returns.delete();
      foreach (ways[r]) begin
        field = {4{32'h6B2D_C94E ^ (32'h0101_0101 * 32'(r))}};
        if (pass == 1) field = ~field;
        way_fields.push_back(field);
        way_returns.push_back((ways[r][23:16] == 8'd1) ? {64'd0, field[63:0]} : field);
      end
      append_reads(ways, way_fields, way_returns);
    end
    drain("reads of every way and copy in scan mode", 4000, 20);

    // Leave scan mode and read the entry again
    tap.shift_dr(1, 128'h0, captured);
    if (captured[0] !== 1'b1) fail("SCAN register did not hold scan mode during the reads");
    fields = '{128'h5A5A_0F0F_C3C3_9696_A5A5_F0F0_3C3C_6969};
    append_reads(entries, fields, expected);
    drain("read after scan mode", 4000, 20);
  endtask

  // TAP instructions and registers
  task automatic run_tap();
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [3:0] ir_captured;
    logic [127:0] status;
    realtime update_time;
    realtime done_time;

    $display("[tap] IDCODE after reset");
    check_idcode("after reset");
    tap.shift_dr(64, {96'h0, 32'h5A5A_C3C3}, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== 32'h5A5A_C3C3) begin
      fail($sformatf("IDCODE register is not 32 bits: read %h", captured[63:0]));
    end

    $display("[tap] IR capture and bypass codes");
    pattern = 128'h0000_0000_0000_0000_0000_0000_0000_B5E3;
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_SCAN || code == IR_BIST) continue;
      tap.shift_ir(4'(code), ir_captured);
      if (ir_captured !== 4'b0101) fail($sformatf("IR captured %b, expected 0101", ir_captured));
      tap.shift_dr(16, pattern, captured);
      if (captured[15:0] !== {pattern[14:0], 1'b0}) begin
        fail($sformatf("code %h: bypass read %h for %h, expected a one-bit delay", code, captured[15:0],
                       pattern[15:0]));
      end
    end

    $display("[tap] SCAN register");
    select_instruction(IR_SCAN, "SCAN select");
    tap.shift_dr(1, 128'h1, captured);
    if (captured[0] !== 1'b0) fail("SCAN register not zero after reset");
    tap.shift_dr(1, 128'h0, captured);
    if (captured[0] !== 1'b1) fail("SCAN register did not read back 1");
    tap.shift_dr(1, 128'h0, captured);
    if (captured[0] !== 1'b0) fail("SCAN register did not read back 0");
    tap.shift_dr(8, 128'h6C, captured);
    if (captured[7:0] !== 8'hD8) fail($sformatf("SCAN register is not one bit: read %h", captured[7:0]));
    check_scan_reads();

    $display("[tap] BIST register");
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr(128, bist_word(1'b0, 12'h000), captured);
    if (captured !== 128'h0) fail($sformatf("BIST register not zero after reset: %h", captured));
    bist_start(12'h5A3, update_time);
    tap.shift_dr(128, bist_word(1'b1, 12'hFFF), captured);
    if (captured[1:0] !== 2'b10) fail($sformatf("BIST not running after a start: %h", captured));
    if (captured[123:112] !== 12'h5A3) fail($sformatf("BIST mask during the run %h, expected 5A3", captured[123:112]));
    bist_wait(12'h5A3, "masked BIST", status, done_time);
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'h5A3, "masked BIST");
    $display("[tap] masked BIST done in %0d cycles", cycles_between(update_time, done_time));
    tap.shift_dr(128, bist_word(1'b0, 12'h5A3), status);
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'h5A3, "status held");

    bist_start(12'h000, update_time);
    bist_wait(12'h000, "empty BIST", status, done_time);
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'h000, "empty BIST");

    $display("[tap] Test-Logic-Reset by TMS");
    select_instruction(IR_SCAN, "SCAN select");
    tap.shift_dr(1, 128'h1, captured);
    select_instruction(IR_BYPASS, "BYPASS select");
    tap.reset_by_tms();
    check_idcode("TMS reset");
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr(128, 128'h0, captured);
    if (captured !== 128'h0) fail($sformatf("BIST register not cleared by the TMS reset: %h", captured));
    select_instruction(IR_SCAN, "SCAN select");
    tap.shift_dr(1, 128'h1, captured);
    if (captured[0] !== 1'b0) fail("SCAN register not cleared by the TMS reset");

    $display("[tap] trst_n");
    select_instruction(IR_BYPASS, "BYPASS select");
    tap.reset_by_trst();
    tap.idle(1);
    check_idcode("trst_n");
    select_instruction(IR_SCAN, "SCAN select");
    tap.shift_dr(1, 128'h0, captured);
    if (captured[0] !== 1'b0) fail("SCAN register not cleared by trst_n");
  endtask

  // Forwarded packets of kind other, with random data and metadata
  // The Ethernet type 0x88B5 keeps every packet of kind other, so it leaves unchanged with hout_meta[63:56] zero.
  // In scan mode its data is not checked at hout.
  function automatic void append_other_packets(input int packets, input logic scan, inout int unsigned draw);
    logic [255:0] data;
    logic [63:0] meta;
    logic last;
    logic [4:0] empty;
    int beats;

    for (int p = 0; p < packets; p++) begin
      beats = 1 + int'(next_random(draw) % 4);
      meta = {next_random(draw), next_random(draw)};
      meta[63:56] = 8'h00;
      for (int b = 0; b < beats; b++) begin
        for (int w = 0; w < 8; w++) data[32 * w +: 32] = next_random(draw);
        data[159:144] = 16'h88B5;
        last = b == beats - 1;
        empty = last ? 5'(next_random(draw) % 16) : 5'd0;
        input_beats.push_back({8'd0, 2'b00, last, empty, meta, data});
        expected_beats.push_back({8'd0, 1'b0, scan, last, empty, meta, data});
      end
    end
    index_streams();
  endfunction

  // Packets in scan mode, with forwarding free, random and stalled
  // Stalled forwarding fills the block until a first beat waits at the input, so that the header buffer's write data
  // holds a beat that is not written while the output stage reads the held packets.
  task automatic run_scan_capture();
    logic [127:0] captured;
    int unsigned draw;
    int waited;
    int closed;

    draw = seed * 32'h2C1B_3C6D + 32'h5CA9_0E11;

    $display("[scan_capture] scan mode set through the TAP");
    select_instruction(IR_SCAN, "SCAN select");
    tap.shift_dr(1, 128'h1, captured);
    if (captured[0] !== 1'b0) fail("SCAN register not zero after reset");
    repeat (4) @(posedge clk);
    scan_output_index = output_position;
    scan_data_check = 1'b1;

    $display("[scan_capture] packets in scan mode with random forwarding backpressure");
    hout_mode = HOUT_RANDOM;
    append_other_packets(24, 1'b1, draw);
    driver_enable = 1'b1;
    drain("stream in scan mode", 4000, 20);

    $display("[scan_capture] packets in scan mode behind stalled forwarding");
    hout_mode = HOUT_STALLED;
    append_other_packets(16, 1'b1, draw);
    waited = 0;
    closed = 0;
    while (closed < 20 && waited < 2000) begin
      @(posedge clk);
      waited++;
      closed = (hin_valid && !hin_ready) ? closed + 1 : 0;
    end
    $display("[scan_capture] input closed for %0d cycles after %0d, with %0d of %0d packets taken", closed, waited,
             input_packets_taken, input_packet_start.size());
    if (closed < 20) fail("stalled forwarding did not close the input");
    hout_mode = HOUT_READY;
    drain("stream released in scan mode", 4000, 20);

    scan_data_check = 1'b0;
    $display("[scan_capture] %0d beats forwarded in scan mode, %0d of them out of the stream's order",
             scan_beats_checked, scan_beats_reordered);
    if (scan_beats_reordered == 0) fail("every beat forwarded in scan mode kept the stream's order, so no bypass showed");

    $display("[scan_capture] packets after scan mode is cleared");
    tap.shift_dr(1, 128'h0, captured);
    if (captured[0] !== 1'b1) fail("SCAN register did not hold scan mode during the packets");
    repeat (4) @(posedge clk);
    append_other_packets(8, 1'b0, draw);
    drain("stream after scan mode", 4000, 20);
  endtask

  // Add a table entry to the readback list once
  function automatic void add_readback(inout logic [23:0] seen[$], input logic [23:0] entry);
    foreach (seen[s]) if (seen[s] == entry) return;
    seen.push_back(entry);
  endfunction

  // Configuration packet of up to eight reads and its expected reply
  //   entries are {table, way, index}, fields the data field of each read command, expected the entries returned
  function automatic void append_reads(input logic [23:0] entries[$], input logic [127:0] fields[$],
                                       input logic [127:0] expected[$]);
    logic [255:0] command;
    logic [63:0] tag_word;
    logic [63:0] reason;
    int reads;

    reads = entries.size();
    reason = '0;
    reason[63:56] = 8'h02;
    reason[43:40] = 4'(reads);
    expected_flits.push_back({4'b0000, reason});
    for (int r = 0; r < reads; r++) begin
      command = '0;
      command[255:248] = 8'h02;
      command[247:224] = entries[r];
      command[223:208] = 16'hC000 + 16'(r);
      command[127:0] = fields[r];
      input_beats.push_back({8'd0, 2'b00, r == reads - 1, 5'd0, 64'h8000_0000_0000_0000, command});
      tag_word = '0;
      tag_word[63:48] = 16'hC000 + 16'(r);
      tag_word[47:24] = entries[r];
      expected_flits.push_back({4'b0000, tag_word});
      expected_flits.push_back({4'b0000, expected[r][127:64]});
      expected_flits.push_back({3'b000, r == reads - 1, expected[r][63:0]});
    end
    index_streams();
  endfunction

  // Configuration packet of reads, for entries known to hold zero
  function automatic void append_zero_reads(input logic [23:0] entries[$]);
    logic [127:0] zeros[$];
    foreach (entries[r]) zeros.push_back('0);
    append_reads(entries, zeros, zeros);
  endfunction

  // Configuration packet of up to eight writes, which returns nothing
  function automatic void append_writes(input logic [23:0] entries[$], input logic [127:0] values[$]);
    logic [255:0] command;
    int writes;

    writes = entries.size();
    for (int w = 0; w < writes; w++) begin
      command = '0;
      command[255:248] = 8'h01;
      command[247:224] = entries[w];
      command[223:208] = 16'hD000 + 16'(w);
      command[127:0] = values[w];
      input_beats.push_back({8'd0, 2'b00, w == writes - 1, 5'd0, 64'h8000_0000_0000_0001, command});
    end
    index_streams();
  endfunction

  // Check whether the loaded vectors write a table entry (template writes go to both copies)
  function automatic bit entry_written(input logic [23:0] entry);
    logic [255:0] data;
    for (int i = 0; i < input_beats.size(); i++) begin
      data = input_beats[i][255:0];
      if (input_beats[i][319] && data[255:248] == 8'h01 && data[247:240] == entry[23:16]) begin
        if (data[231:224] == entry[7:0] && (entry[23:16] == 8'd2 || data[239:232] == entry[15:8])) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read back up to limit entries written by the loaded vectors from beat first on, which a BIST run has cleared
  function automatic void append_readback(input int first = 0, input int limit = 8);
    logic [255:0] data;
    logic [23:0] seen[$];
    logic [23:0] chunk[$];

    for (int i = first; i < input_beats.size(); i++) begin
      data = input_beats[i][255:0];
      if (input_beats[i][319] && data[255:248] == 8'h01) begin
        if ((data[247:240] == 8'd0 && data[239:232] < 8'd4) || (data[247:240] == 8'd1 && data[239:232] < 8'd2)) begin
          add_readback(seen, data[247:224]);
        end
        if (data[247:240] == 8'd2) begin
          add_readback(seen, {8'd2, 8'd0, data[231:224]});
          add_readback(seen, {8'd2, 8'd1, data[231:224]});
        end
      end
    end
    while (seen.size() > limit) void'(seen.pop_back());
    if (seen.size() == 0) begin
      fail("readback: the vectors write no table entry");
      return;
    end
    $display("[%s] reading back %0d written entries, expecting zeros", test_name, seen.size());

    // Send eight reads a packet
    foreach (seen[i]) begin
      chunk.push_back(seen[i]);
      if (chunk.size() == 8 || i == seen.size() - 1) begin
        append_zero_reads(chunk);
        chunk.delete();
      end
    end
  endfunction

  // Read eight entries that the loaded vectors never write, giving a 25-flit reply of zeros
  function automatic void append_unwritten_reads();
    logic [23:0] entries[$];
    logic [23:0] entry;
    logic [7:0] index;
    index = 8'hFF;
    for (int r = 0; r < 8; r++) begin
      do begin
        entry = {8'(r % 3), 8'(r % 2), index};
        index--;
      end while (entry_written(entry));
      entries.push_back(entry);
    end
    append_zero_reads(entries);
  endfunction

  // BIST after traffic, then the table clear, and a core reset and a TAP reset during a run
  task automatic run_bist();
    logic [127:0] captured;
    logic [127:0] status;
    realtime update_time;
    realtime done_time;
    int bist_cycles;

    // Park the start in Pause-DR, then send traffic
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr_to_pause(128, bist_word(1'b1, 12'hFFF), captured);
    append_case("workload", "");
    driver_enable = 1'b1;
    while (input_position < input_beats.size()) @(posedge clk);

    // Start while the last headers are held inside by forwarding
    hout_mode = HOUT_STALLED;
    expect_bist_start(12'hFFF);
    tap.update_from_pause();
    update_time = tap.update_time;
    repeat (32) @(posedge clk);
    input_closed_check = 1'b1;
    append_readback();
    repeat (68) @(posedge clk);
    hout_mode = HOUT_READY;
    repeat (2460) @(posedge clk);
    input_closed_check = 1'b0;
    bist_wait(12'hFFF, "BIST after traffic", status, done_time);
    bist_cycles = cycles_between(update_time, done_time);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'hFFF, "BIST after traffic");

    // Read back zeros, then write the tables again and repeat the traffic
    drain("traffic and readback");
    append_case("workload", "");
    drain("traffic after BIST");

    // Core reset during a run
    $display("[bist] core reset during BIST");
    bist_start(12'hFFF, update_time);
    repeat (600) @(posedge clk);
    core_reset(20, 0, "during BIST");
    check_ready_rise("core reset during BIST");
    bist_wait(12'hFFF, "BIST ended by a core reset", status, done_time);
    if (status[0] !== 1'b1 || status[2] !== 1'b1) begin
      fail($sformatf("core reset during BIST: done %b aborted %b, expected 1 and 1", status[0], status[2]));
    end
    clear_streams();
    append_case("workload", "");
    drain("traffic after the core reset");

    // TAP reset during a run
    $display("[bist] TAP reset during BIST");
    bist_start(12'hFFF, update_time);
    repeat (600) @(posedge clk);
    tap.reset_by_trst();
    tap.idle(1);
    check_idcode("TAP reset during BIST");
    append_case("workload", "");
    drain("traffic after the TAP reset", 6000);
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr(128, 128'h0, status);
    if (status[1] !== 1'b0 || status[15:4] !== 12'h0) fail($sformatf("BIST still running after a TAP reset: %h", status));

    check_bist_during_walk();
  endtask

  // Start BIST while a 31-option header is walked, then read back tunnel entries that only the table clear zeroes
  // The mask leaves out the tunnel ways, so March C- does not overwrite the entries that the readback checks.
  task automatic check_bist_during_walk();
    logic [335:0] held[$];
    logic [127:0] captured;
    logic [127:0] status;
    realtime update_time;
    realtime done_time;
    int first;
    int ahead_beats;
    int waited;

    $display("[bist] BIST start during the walk of a 31-option header");
    first = input_beats.size();
    append_case("bist", "");

    // Hold back the last header and send the rest
    while (input_beats.size() > input_packet_start[input_packet_start.size() - 1]) begin
      held.push_front(input_beats.pop_back());
    end
    ahead_beats = output_packet_start[output_packet_start.size() - 1];
    waited = 0;
    while ((input_position < input_beats.size() || output_position < ahead_beats
            || punt_position < expected_flits.size()) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) fail("BIST during a walk: the headers ahead did not leave");
    repeat (20) @(posedge clk);

    // Offer the header walk_lead_cycles before the update, which falls three tck periods after this falling edge
    if (walk_lead_cycles < 0 || walk_lead_cycles * period_ns > 60.0) begin
      fail($sformatf("BIST during a walk: a lead of %0d cycles does not fit three tck periods", walk_lead_cycles));
      return;
    end
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr_to_pause(128, bist_word(1'b1, 12'hFF0), captured);
    expect_bist_start(12'hFF0);
    @(negedge tck);
    fork
      begin
        tap.pause_to_update();
        tap.update_to_idle();
      end
      begin
        #(60.0 - walk_lead_cycles * period_ns);
        foreach (held[i]) input_beats.push_back(held[i]);
      end
    join
    update_time = tap.update_time;
    if (input_position < input_beats.size() || last_beat_time > update_time) begin
      fail("BIST during a walk: the header was not taken whole before the start");
    end else begin
      $display("[bist] last beat of the header taken %0d cycles before the start", cycles_between(last_beat_time,
                                                                                               update_time));
    end

    // Check that the header left ahead of the run and that the run passed
    bist_wait(12'hFF0, "BIST during a walk", status, done_time);
    $display("[bist] BIST during a walk done in %0d cycles", cycles_between(update_time, done_time));
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'hFF0, "BIST during a walk");
    if (output_position < expected_beats.size()) fail("BIST during a walk: done before the walked header left");
    append_readback(first, 256);
    drain("walked header and readback");
  endtask

  // Order in which March C- first reads a stuck-at bit wrong
  // A bit stuck at 1 is first read wrong by 'up r0 w1', one stuck at 0 by 'up r1 w0', both in ascending order.
  function automatic int first_detection(input int address, input bit value, input int depth);
    return (value ? 1 : 2) * depth + address;
  endfunction

  // BIST with two stuck-at bits per macro, at different addresses, reporting the first one that fails
  //   both stuck at 1: the lower address fails first
  //   stuck at 0 below stuck at 1: the upper address fails first, in the second element
  task automatic check_two_faults(input bit both_high, inout int unsigned draw);
    logic [127:0] status;
    logic [95:0] addresses;
    realtime update_time;
    realtime done_time;
    int depth;
    int width;
    int low;
    int high;
    int first;

    $display("[bist_fault] two faults per macro, %s", both_high ? "both stuck at 1" : "stuck at 0 below stuck at 1");
    addresses = '0;
    for (int m = 0; m < MACROS; m++) begin
      depth = (m >= 8) ? 64 : 256;
      width = (m == 4 || m == 5 || m >= 8) ? 64 : 128;
      low = int'(next_random(draw) % (depth - 1));
      high = low + 1 + int'(next_random(draw) % (depth - 1 - low));
      ogw_fault_pkg::fault_active[m] = 1'b1;
      ogw_fault_pkg::fault_address[m] = 8'(low);
      ogw_fault_pkg::fault_bit[m] = 7'(next_random(draw) % width);
      ogw_fault_pkg::fault_value[m] = both_high;
      ogw_fault_pkg::second_fault_active[m] = 1'b1;
      ogw_fault_pkg::second_fault_address[m] = 8'(high);
      ogw_fault_pkg::second_fault_bit[m] = 7'(next_random(draw) % width);
      ogw_fault_pkg::second_fault_value[m] = 1'b1;
      if (first_detection(low, both_high, depth) < first_detection(high, 1'b1, depth)) first = low;
      else first = high;
      addresses[8 * m +: 8] = 8'(first);
      $display("[bist_fault] macro %0d stuck at %0d at address %0d bit %0d, and at 1 at address %0d bit %0d", m,
               ogw_fault_pkg::fault_value[m], low, ogw_fault_pkg::fault_bit[m], high,
               ogw_fault_pkg::second_fault_bit[m]);
    end
    bist_start(12'hFFF, update_time);
    bist_wait(12'hFFF, "BIST with two faults per macro", status, done_time);
    check_bist_status(status, 1'b1, 1'b0, 12'hFFF, addresses, 12'hFFF, "BIST with two faults per macro");
  endtask

  // BIST with one stuck-at bit per macro, then a masked run and a clean run
  task automatic run_bist_fault();
    logic [127:0] status;
    logic [95:0] addresses;
    realtime update_time;
    realtime done_time;
    int unsigned draw;
    int depth;
    int width;

    addresses = '0;
    draw = seed * 32'h9E37_79B9 + 32'h1234_5678;
    for (int m = 0; m < MACROS; m++) begin
      depth = (m >= 8) ? 64 : 256;
      width = (m == 4 || m == 5 || m >= 8) ? 64 : 128;
      ogw_fault_pkg::fault_active[m] = 1'b1;
      ogw_fault_pkg::fault_address[m] = int'(next_random(draw) % depth);
      ogw_fault_pkg::fault_bit[m] = int'(next_random(draw) % width);
      ogw_fault_pkg::fault_value[m] = next_random(draw) % 2;
      addresses[8 * m +: 8] = 8'(ogw_fault_pkg::fault_address[m]);
      $display("[bist_fault] macro %0d stuck at %0d at address %0d bit %0d", m, ogw_fault_pkg::fault_value[m],
               ogw_fault_pkg::fault_address[m], ogw_fault_pkg::fault_bit[m]);
    end

    select_instruction(IR_BIST, "BIST select");
    bist_start(12'hFFF, update_time);
    bist_wait(12'hFFF, "BIST with faults", status, done_time);
    $display("FIGURE bist_cycles %0d", cycles_between(update_time, done_time));
    check_bist_status(status, 1'b1, 1'b0, 12'hFFF, addresses, 12'hFFF, "BIST with faults");

    $display("[bist_fault] masked run on the class and template macros");
    bist_start(12'h0F0, update_time);
    bist_wait(12'h0F0, "masked BIST with faults", status, done_time);
    check_bist_status(status, 1'b1, 1'b0, 12'h0F0, addresses & {32'h0, 32'hFFFF_FFFF, 32'h0}, 12'h0F0,
                      "masked BIST with faults");

    check_two_faults(1'b1, draw);
    check_two_faults(1'b0, draw);

    $display("[bist_fault] clean run after the faults are removed");
    for (int m = 0; m < MACROS; m++) begin
      ogw_fault_pkg::fault_active[m] = 1'b0;
      ogw_fault_pkg::second_fault_active[m] = 1'b0;
    end
    bist_start(12'hFFF, update_time);
    bist_wait(12'hFFF, "BIST without faults", status, done_time);
    check_bist_status(status, 1'b1, 1'b0, 12'h000, 96'h0, 12'hFFF, "BIST without faults");
  endtask

  // Stopped BIST start while headers wait behind stalled forwarding
  // The backpressure vectors give the tables and the headers with the reference model's outputs. Each trial resets
  // the core, writes the tables, offers 30 Geneve headers that hit them while hout_ready is low, starts BIST through
  // the TAP and resets the TAP during the drain. Every header taken before the start must leave as the model says, and
  // the headers taken after the stop's table clear must leave as tunnel misses.
  logic [335:0] library_input[$];
  logic [335:0] library_output[$];
  logic [67:0]  library_flits[$];
  int           library_start[$];
  int           library_beats[$];
  role_t        library_role[$];
  int           library_output_start[$];
  int           library_output_beats[$];
  int           library_flit_start[$];
  int           library_flit_count[$];
  int           library_config[$];
  int           library_headers[$];

  // Copy the loaded vectors into the library and clear the streams
  function automatic void load_library(input string run);
    logic [63:0] meta;
    logic [7:0] reason;
    int next;

    append_case(run, "");
    if (!index_valid) begin
      fail($sformatf("%s vectors: packets cannot be matched to the outputs", run));
      return;
    end
    library_input = input_beats;
    library_output = expected_beats;
    library_flits = expected_flits;
    for (int p = 0; p < input_packet_start.size(); p++) begin
      library_start.push_back(input_packet_start[p]);
      library_beats.push_back(input_packet_beats[p]);
      library_role.push_back(input_packet_role[p]);
      library_output_start.push_back(-1);
      library_output_beats.push_back(0);
      library_flit_start.push_back(-1);
      library_flit_count.push_back(0);
      if (input_packet_output[p] >= 0) begin
        next = input_packet_output[p] + 1;
        next = (next < output_packet_start.size()) ? output_packet_start[next] : expected_beats.size();
        library_output_start[p] = output_packet_start[input_packet_output[p]];
        library_output_beats[p] = next - library_output_start[p];
      end
      if (input_packet_message[p] >= 0) begin
        library_flit_start[p] = message_start[input_packet_message[p]];
        library_flit_count[p] = message_length[input_packet_message[p]];
      end

      // Sort the packets: the configuration ahead of the traffic, then Geneve headers that hit or punt with code 4 to 6
      if (library_role[p] == ROLE_CONFIG && library_headers.size() == 0) library_config.push_back(p);
      if (library_role[p] == ROLE_FORWARD && library_beats[p] <= 8) begin
        meta = expected_beats[library_output_start[p]][319:256];
        if (meta[62] && meta[59:58] == 2'd2) library_headers.push_back(p);
      end
      if (library_role[p] == ROLE_PUNT && library_beats[p] <= 8) begin
        reason = expected_flits[library_flit_start[p]][55:48];
        if (reason >= 8'd4 && reason <= 8'd6) library_headers.push_back(p);
      end
    end
    clear_streams();
    $display("[%s] library of %s: %0d configuration packets ahead of the traffic, %0d Geneve headers that hit",
             test_name, run, library_config.size(), library_headers.size());
  endfunction

  // Output of a library header as a tunnel miss: its beats unchanged, with the miss flag and the Geneve kind
  // A header that hits or punts with code 4 to 6 has no reason 1 to 3, so on a miss it is forwarded.
  function automatic void miss_beats(input int p, output logic [335:0] beats[$]);
    logic [335:0] beat;
    logic [63:0] meta;
    beats.delete();
    meta = library_input[library_start[p]][319:256];
    meta[63:56] = {1'b1, 3'b000, 2'd2, 2'b00};
    for (int b = 0; b < library_beats[p]; b++) begin
      beat = library_input[library_start[p] + b];
      beats.push_back({8'd0, 2'b00, beat[325:320], meta, beat[255:0]});
    end
  endfunction

  // Check the miss rule against the model's own Geneve misses in the library
  function automatic void check_miss_rule();
    logic [335:0] beats[$];
    logic [335:0] expected;
    logic [255:0] used;
    logic [63:0] meta;
    int checked;
    checked = 0;
    for (int p = 0; p < library_start.size(); p++) begin
      if (library_role[p] != ROLE_FORWARD) continue;
      meta = library_output[library_output_start[p]][319:256];
      if (!(meta[63] && meta[59:58] == 2'd2)) continue;
      miss_beats(p, beats);
      if (beats.size() != library_output_beats[p]) begin
        fail($sformatf("miss rule: packet %0d leaves in %0d beats, the model says %0d", p, beats.size(),
                       library_output_beats[p]));
        continue;
      end
      foreach (beats[b]) begin
        expected = library_output[library_output_start[p] + b];
        used = '1;
        if (expected[325]) used = used << (8 * expected[324:320]);
        if (beats[b][325:256] !== expected[325:256] || (beats[b][255:0] & used) !== (expected[255:0] & used)) begin
          fail($sformatf("miss rule: packet %0d beat %0d differs from the model's output", p, b));
        end
      end
      checked++;
    end
    if (checked == 0) fail("miss rule: the library holds no Geneve miss to check it against");
    $display("[%s] miss rule matches the model on %0d Geneve misses", test_name, checked);
  endfunction

  // Append a library packet's input beats with no gap, and its expected output as the model gives it
  function automatic void append_library_packet(input int p, input logic keep_gap);
    logic [335:0] beat;
    for (int b = 0; b < library_beats[p]; b++) begin
      beat = library_input[library_start[p] + b];
      if (!keep_gap) beat[335:328] = 8'd0;
      input_beats.push_back(beat);
    end
    for (int b = 0; b < library_output_beats[p]; b++) begin
      expected_beats.push_back(library_output[library_output_start[p] + b]);
    end
    for (int f = 0; f < library_flit_count[p]; f++) begin
      expected_flits.push_back(library_flits[library_flit_start[p] + f]);
    end
  endfunction

  // One trial: reset the TAP delay cycles after the update, by trst_n or by TMS, with forwarding raised before the
  // reset when moving is set
  task automatic bist_stop_trial(input int number, input int delay, input logic by_trst, input logic moving);
    localparam int HEADERS = 30;
    logic [335:0] beats[$];
    logic [127:0] captured;
    int chosen[$];
    int output_end[$];
    int flit_end[$];
    int first;
    int taken;
    int waited;
    int closed;
    int left_at_reset;
    int forwarded;
    int reset_cycles;
    longint last_cycle;
    longint reopen_cycle;
    realtime update_time;
    string label;
    string method;
    string raised;
    int errors_before;

    label = $sformatf("trial %0d", number);
    errors_before = errors;
    method = by_trst ? "trst_n" : "TMS";
    raised = moving ? ", with forwarding raised before it" : "";
    $display("[bist_stop] %s: TAP reset by %s %0d cycles after the update%s", label, method, delay, raised);

    // Reset the core and its neighbours, and wait for the table clear
    if (number > 0) begin
      driver_enable = 1'b0;
      clear_streams();
      core_reset(20, 0, label);
      check_ready_rise(label);
    end

    // Write the tables
    foreach (library_config[i]) append_library_packet(library_config[i], 1'b1);
    index_streams();
    driver_enable = 1'b1;
    drain($sformatf("%s: tables written", label), 4000, 20);

    // Offer the headers behind stalled forwarding until the input closes
    hout_mode = HOUT_STALLED;
    repeat (2) @(posedge clk);
    first = input_packet_start.size();
    for (int i = 0; i < HEADERS; i++) begin
      chosen.push_back(library_headers[(number * 11 + i) % library_headers.size()]);
      append_library_packet(chosen[i], 1'b0);
      output_end.push_back(expected_beats.size());
      flit_end.push_back(expected_flits.size());
    end
    index_streams();
    waited = 0;
    closed = 0;
    while (closed < 20 && waited < 2000) begin
      @(posedge clk);
      waited++;
      closed = (hin_valid && !hin_ready) ? closed + 1 : 0;
    end
    if (closed < 20) begin
      fail($sformatf("%s: stalled forwarding did not close the input", label));
      return;
    end

    // Start BIST through the TAP
    select_instruction(IR_BIST, "BIST select");
    bist_start(12'hFFF, update_time);
    repeat (8) @(posedge clk);
    taken = input_first_cycle.size() - first;
    $display("[bist_stop] %s: %0d of %0d headers taken before the start", label, taken, HEADERS);
    if (taken < 1 || taken >= HEADERS) begin
      fail($sformatf("%s: %0d headers taken before the start, expected some but not all", label, taken));
      return;
    end

    // Expect the headers not yet taken to leave as tunnel misses after the table clear
    if (output_position > output_end[taken - 1] || punt_position > flit_end[taken - 1]) begin
      fail($sformatf("%s: output of a header not yet taken has left", label));
    end
    while (expected_beats.size() > output_end[taken - 1]) void'(expected_beats.pop_back());
    while (expected_flits.size() > flit_end[taken - 1]) void'(expected_flits.pop_back());
    for (int i = taken; i < HEADERS; i++) begin
      miss_beats(chosen[i], beats);
      foreach (beats[b]) expected_beats.push_back(beats[b]);
    end
    index_streams();

    fork
      // Note the cycle on which the last output of the headers taken before the start leaves
      begin
        last_cycle = -1;
        waited = 0;
        while (last_cycle < 0 && waited < 20000) begin
          @(negedge clk);
          waited++;
          if (output_position >= output_end[taken - 1] && punt_position >= flit_end[taken - 1]) begin
            last_cycle = cycle - 1;
          end
        end
      end

      // Reset the TAP during the drain, then raise forwarding
      begin
        while (cycles_between(update_time, $realtime) < delay) @(posedge clk);
        if (moving) hout_mode = HOUT_READY;
        // Count the forwarded headers gone when trst_n falls, or on the third TMS-high edge, which enters
        // Test-Logic-Reset from Run-Test/Idle
        fork
          if (by_trst) begin
            tap.reset_by_trst();
            tap.idle(1);
          end else begin
            tap.reset_by_tms();
          end
          begin
            if (by_trst) @(negedge trst_n);
            else begin
              @(posedge tms);
              repeat (3) @(posedge tck);
            end
            left_at_reset = output_packets_done;
          end
        join
        reset_cycles = cycles_between(update_time, tap.reset_time);
        repeat (300) @(posedge clk);
        hout_mode = HOUT_READY;
        drain(label, 4000, 300);
      end
    join

    // Report where the reset fell and when the input reopened
    forwarded = 0;
    for (int i = 0; i < taken; i++) if (library_role[chosen[i]] == ROLE_FORWARD) forwarded++;
    $display("[bist_stop] %s: TAP reset %0d cycles after the update, when %0d of the %0d headers to forward had left",
             label, reset_cycles, left_at_reset, forwarded);
    if (left_at_reset >= forwarded || (moving && left_at_reset == 0)) begin
      fail($sformatf("%s: the TAP reset fell outside the drain, when %0d of %0d headers to forward had left", label,
                     left_at_reset, forwarded));
    end
    if (last_cycle < 0 || input_first_cycle.size() <= first + taken) begin
      fail($sformatf("%s: the headers taken before the start did not all leave, or the input did not reopen", label));
    end else begin
      reopen_cycle = input_first_cycle[first + taken];
      $display("[bist_stop] %s: input reopened %0d cycles after the last header taken before the start had left",
               label, reopen_cycle - last_cycle);
      if (reopen_cycle - last_cycle < 256) begin
        fail($sformatf("%s: input reopened %0d cycles after the last header taken before the start had left, %s",
                       label, reopen_cycle - last_cycle, "too soon for a table clear of 256 cycles"));
      end
    end

    // Check that the TAP reset cleared the BIST register
    select_instruction(IR_BIST, "BIST select");
    tap.shift_dr(128, 128'h0, captured);
    if (captured !== 128'h0) fail($sformatf("%s: BIST register %h after the TAP reset, not zero", label, captured));
    $display("[bist_stop] %s: %0d errors", label, errors - errors_before);
  endtask

  task automatic run_bist_stop();
    int delays[7] = '{20, 20, 150, 150, 400, 400, 40};
    logic by_trst[7] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    logic moving[7] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};

    load_library("backpressure");
    check_miss_rule();
    if (library_config.size() == 0 || library_headers.size() < 30) begin
      fail("bist_stop: the backpressure vectors lack the tables or 30 Geneve headers that hit them");
      return;
    end
    foreach (delays[t]) bist_stop_trial(t, delays[t], by_trst[t], moving[t]);
  endtask

  // Select and run
  initial begin
    $timeformat(-9, 3, "", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    trace = $test$plusargs("trace");
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("walk_lead_cycles=%d", walk_lead_cycles));
    random_gap = seed * 32'h0101_0101 + 32'h2545_F491;
    random_ready = seed * 32'h0202_0202 + 32'h9E37_79B9;
    random_credit = seed * 32'h0303_0303 + 32'h7F4A_7C15;
    $display("[%s] seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    power_up();
    case (test_name)
      "workload": run_workload();
      "long": run_long();
      "mixed": run_vectors("mixed");
      "punt": run_punt();
      "config": run_vectors("config");
      "backpressure": run_backpressure();
      "credits": run_credits();
      "reset": run_reset();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_stop": run_bist_stop();
      "tap": run_tap();
      "scan_capture": run_scan_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Account for every lookup read in the runs without BIST or a core reset
    case (test_name)
      "reset", "bist", "bist_fault", "bist_stop", "tap": begin
        $display("[%s] lookup macro reads not counted: BIST or a core reset", test_name);
      end
      default: check_lookup_reads();
    endcase
    finish_run();
  end

endmodule
