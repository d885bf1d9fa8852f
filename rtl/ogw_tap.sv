// IEEE 1149.1 test access port

module ogw_tap
  import ogw_pkg::*;
(
  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  input  logic                          trst_n,
  output logic                          tdo,

  output logic                          scan_mode,

  output logic                          run_request,
  output logic [MACRO_COUNT-1:0]        run_mask,
  input  logic                          run_done,
  input  logic                          run_aborted,
  input  logic [MACRO_COUNT-1:0]        run_fail,
  input  logic [MACRO_COUNT-1:0][7:0]   run_first_fail_address
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10A7E001;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0] INSTRUCTION_SCAN   = 4'h2;
  localparam logic [3:0] INSTRUCTION_BIST   = 4'h3;

  // TAP controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  typedef enum logic [1:0] {
    SELECT_BYPASS = 2'd0,
    SELECT_IDCODE = 2'd1,
    SELECT_SCAN   = 2'd2,
    SELECT_BIST   = 2'd3
  } select_t;

  logic [3:0]                    tap_state;
  logic [3:0]                    next_state;
  logic [3:0]                    instruction;
  logic [3:0]                    instruction_shift;
  select_t                       selected;
  logic [127:0]                  data_shift;
  logic [127:0]                  status_word;
  logic                          done_synchronized;
  logic                          in_progress;
  logic                          status_done;
  logic                          status_aborted;
  logic [MACRO_COUNT-1:0]        status_fail;
  logic [MACRO_COUNT-1:0][7:0]   status_first_fail_address;

  // Follow the TAP controller state diagram
  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= next_state;
    end
  end

  // Shift and update the instruction register
  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (tap_state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Decode the data register, with BYPASS for every unused code
  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE: selected = SELECT_IDCODE;
      INSTRUCTION_SCAN:   selected = SELECT_SCAN;
      INSTRUCTION_BIST:   selected = SELECT_BIST;
      default:            selected = SELECT_BYPASS;
    endcase
  end

  // Assemble the BIST status
  assign status_word = {
    4'd0,
    run_mask,
    status_first_fail_address,
    status_fail,
    1'b0,
    status_aborted,
    run_request,
    status_done
  };

  // Capture and shift the selected data register
  // One shift register serves every data register, with TDI entering at the selected length.
  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_DR) begin
      case (selected)
        SELECT_IDCODE: data_shift <= {96'd0, IDCODE_VALUE};
        SELECT_SCAN:   data_shift <= {127'd0, scan_mode};
        SELECT_BIST:   data_shift <= status_word;
        default:       data_shift <= 128'd0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      case (selected)
        SELECT_IDCODE: data_shift <= {data_shift[127:32], tdi, data_shift[31:1]};
        SELECT_BIST:   data_shift <= {tdi, data_shift[127:1]};
        default:       data_shift <= {data_shift[127:1], tdi};
      endcase
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Update the scan mode
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
    end else if ((tap_state == UPDATE_DR) && (selected == SELECT_SCAN)) begin
      scan_mode <= data_shift[0];
    end
  end

  // Synchronize done from the core clock
  ogw_synchronizer #(
    .WIDTH (1)
  ) u_done_synchronizer (
    .clk      (tck),
    .data_in  (run_done),
    .data_out (done_synchronized)
  );

  // A start is refused until the core side has seen the previous request fall.
  assign in_progress = run_request | done_synchronized;

  // Start a run, and take its status once done has crossed
  // The status inputs are stable from before done rises until the request is dropped here.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_request <= 1'b0;
      run_mask <= '0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= '0;
      status_first_fail_address <= '0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      run_request <= 1'b0;
      run_mask <= '0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= '0;
      status_first_fail_address <= '0;
    end else if (run_request && done_synchronized) begin
      run_request <= 1'b0;
      status_done <= 1'b1;
      status_aborted <= run_aborted;
      status_fail <= run_fail;
      status_first_fail_address <= run_first_fail_address;
    end else if ((tap_state == UPDATE_DR) && (selected == SELECT_BIST) && data_shift[0] && !in_progress) begin
      run_request <= |data_shift[123:112];
      run_mask <= data_shift[123:112];
      status_done <= ~|data_shift[123:112];
      status_aborted <= 1'b0;
      status_fail <= '0;
      status_first_fail_address <= '0;
    end
  end

endmodule
