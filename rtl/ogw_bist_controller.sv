// March C- BIST controller

module ogw_bist_controller
  import ogw_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             run_request,
  input  logic [MACRO_COUNT-1:0]           run_mask,
  output logic                             run_done,
  output logic                             run_aborted,
  output logic [MACRO_COUNT-1:0]           run_fail,
  output logic [MACRO_COUNT-1:0][7:0]      run_first_fail_address,

  output logic                             bist_hold_input,
  input  logic                             pipeline_empty,

  output bist_command_t                    bist_command,
  output logic [MACRO_COUNT-1:0]           bist_select,
  input  bist_status_t [MACRO_COUNT-1:0]   bist_status,

  output logic                             table_init_start,
  input  logic                             table_init_busy
);

  typedef enum logic [3:0] {
    STATE_RECOVER      = 4'd0,
    STATE_IDLE         = 4'd1,
    STATE_DRAIN        = 4'd2,
    STATE_MARCH        = 4'd3,
    STATE_CLEAR_RUN    = 4'd4,
    STATE_CLEAR_STOP   = 4'd5,
    STATE_ABORT_WAIT   = 4'd6,
    STATE_DONE         = 4'd7,
    STATE_DRAIN_STOP   = 4'd8
  } state_t;

  state_t        state;
  logic          request;
  logic [2:0]    element;
  logic [7:0]    address;
  logic          second;
  logic          descending;
  logic          single_operation;
  logic          last_address;
  logic          element_done;
  bist_command_t operation;

  // Synchronize the request from the TAP
  // The mask is sampled only once the request has passed the synchronizer, and the TAP holds it until done.
  ogw_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clk      (clk),
    .data_in  (run_request),
    .data_out (request)
  );

  // Decode the March C- element
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_done = (single_operation || second) && last_address;

  // Build the next broadcast operation
  always_comb begin
    operation = '0;
    operation.clear = request && ((state == STATE_IDLE) || (state == STATE_RECOVER));
    if (state == STATE_MARCH) begin
      operation.active = 1'b1;
      operation.enable = 1'b1;
      operation.write = (element == 3'd0) || second;
      operation.address = address;
      operation.compare = !operation.write;
      if (second) begin
        operation.data_one = (element == 3'd1) || (element == 3'd3);
      end else begin
        operation.data_one = (element == 3'd2) || (element == 3'd4);
      end
    end
  end

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_command <= '0;
    end else begin
      bist_command <= operation;
    end
  end

  // Step through the addresses of each element
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (!single_operation && !second) begin
      second <= 1'b1;
    end else if (!last_address) begin
      second <= 1'b0;
      address <= descending ? address - 8'd1 : address + 8'd1;
    end else begin
      second <= 1'b0;
      element <= element + 3'd1;
      address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
    end
  end

  // Sequence a run
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RECOVER;
      run_done <= 1'b0;
      bist_hold_input <= 1'b0;
      table_init_start <= 1'b0;
    end else begin
      table_init_start <= 1'b0;
      case (state)

        // Report a run cut by core reset as aborted
        STATE_RECOVER: begin
          if (request) begin
            run_aborted <= 1'b1;
            state <= STATE_ABORT_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (request) begin
            bist_select <= run_mask;
            run_aborted <= 1'b0;
            bist_hold_input <= 1'b1;
            state <= STATE_DRAIN;
          end
        end

        // Close the input and wait for an empty pipeline
        STATE_DRAIN: begin
          if (!request) begin
            state <= STATE_DRAIN_STOP;
          end else if (pipeline_empty && !table_init_busy) begin
            state <= STATE_MARCH;
          end
        end

        // Finish the drain of a stopped start before its clear
        // The packets taken before the start still read the tables, so the clear waits until the last has left.
        STATE_DRAIN_STOP: begin
          if (pipeline_empty && !table_init_busy) begin
            table_init_start <= 1'b1;
            state <= STATE_CLEAR_STOP;
          end
        end

        STATE_MARCH: begin
          if (!request) begin
            table_init_start <= 1'b1;
            state <= STATE_CLEAR_STOP;
          end else if (element_done && (element == 3'd5)) begin
            table_init_start <= 1'b1;
            state <= STATE_CLEAR_RUN;
          end
        end

        // Clear every table after the run, finished or stopped
        STATE_CLEAR_RUN: begin
          if (!table_init_busy) begin
            bist_hold_input <= 1'b0;
            run_done <= 1'b1;
            state <= STATE_DONE;
          end
        end

        STATE_CLEAR_STOP: begin
          if (!table_init_busy) begin
            bist_hold_input <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_ABORT_WAIT: begin
          if (!request) begin
            state <= STATE_IDLE;
          end else if (!table_init_busy) begin
            run_done <= 1'b1;
            state <= STATE_DONE;
          end
        end

        // Hold done until the TAP drops its request
        STATE_DONE: begin
          if (!request) begin
            run_done <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_RECOVER;
        end

      endcase
    end
  end

  // Pass the collar status to the TAP, which samples it after done
  always_comb begin
    for (int m = 0; m < MACRO_COUNT; m++) begin
      run_fail[m] = bist_status[m].fail;
      run_first_fail_address[m] = bist_status[m].first_fail_address;
    end
  end

endmodule
