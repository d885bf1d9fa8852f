// Tenon-OGW option windows

module ogw_window
  import ogw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       beat_valid,
  input  beat_t                      beat,
  output logic                       window_available,
  output logic [3:0]                 window_loaded,

  input  logic [1:0]                 walker_select,
  output logic [WINDOW_WORDS*32-1:0] walker_view,
  output logic [4*WINDOW_WORDS*5-1:0] length_fields,
  output logic [WINDOW_WORDS*32-1:0] rewriter_view,
  input  logic                       window_release,

  output logic                       idle
);

  localparam int WINDOW_BITS = WINDOW_WORDS * 32;
  localparam int GROUPS = OPTION_WINDOW_BYTES / 32;

  // Stop elaboration on a depth that the option engine is not built for. The rewriter rotates by whole groups of
  // eight words and the output stage takes the area in 32-byte chunks, so the depth must be a multiple of 32 bytes.
  if (OPTION_WINDOW_BYTES % 32 != 0 || OPTION_WINDOW_BYTES < 96 || OPTION_WINDOW_BYTES > 160) begin : g_depth_check
    $fatal(1, "OPTION_WINDOW_BYTES is %0d, but the option engine takes only 96, 128 or 160", OPTION_WINDOW_BYTES);
  end

  // A beat covers 32 window bytes that straddle two groups at byte 32 - (S mod 32). These
  // segments never straddle that split for any of the four option starts, so each one is
  // loaded whole by a single clock gate.
  localparam int SEGMENTS = 5;
  localparam int SEGMENT_FIRST [SEGMENTS] = '{0, 10, 14, 22, 26};
  localparam int SEGMENT_BYTES [SEGMENTS] = '{10, 4, 8, 4, 6};

  // Segments below the split, per option start code {IPv6, VLAN}
  localparam logic [SEGMENTS-1:0] SEGMENT_LOW [4] = '{5'b00011, 5'b00001, 5'b01111, 5'b00111};

  logic [1:0]             allocate_pointer;
  logic [1:0]             release_pointer;
  logic [1:0]             load_window;
  logic [1:0]             start_code;
  logic [3:0]             busy;
  logic [3:0]             busy_next;
  logic [1:0]             allocate_pointer_next;
  logic                   allocate;
  logic                   load;
  logic                   vlan;
  logic                   ipv6;
  logic [255:0]           rotated;
  logic signed [4:0]      low_group;
  logic signed [4:0]      high_group;
  logic [WINDOW_BITS-1:0] window_data [4];

  // Decode the option start from beat 0
  assign vlan = beat.data[255-8*12 -: 16] == 16'h8100;
  assign ipv6 = vlan ? beat.data[255-8*18 -: 4] == 4'h6 : beat.data[255-8*14 -: 4] == 4'h6;

  assign allocate = beat_valid & beat.first;
  assign load     = beat_valid & ~beat.first;

  // Allocate in rotation, release in order
  always_comb begin
    busy_next = busy;
    allocate_pointer_next = allocate_pointer;
    if (window_release) begin
      busy_next[release_pointer] = 1'b0;
    end
    if (allocate) begin
      busy_next[allocate_pointer] = 1'b1;
      allocate_pointer_next = allocate_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy             <= '0;
      allocate_pointer <= '0;
      release_pointer  <= '0;
      load_window      <= '0;
      start_code       <= '0;
      window_loaded    <= '0;
      window_available <= 1'b0;
    end else begin
      busy             <= busy_next;
      allocate_pointer <= allocate_pointer_next;
      window_available <= ~busy_next[allocate_pointer_next];
      if (window_release) begin
        release_pointer <= release_pointer + 1'b1;
      end
      if (allocate) begin
        load_window <= allocate_pointer;
        start_code  <= {ipv6, vlan};
        window_loaded[allocate_pointer] <= beat.last;
      end
      if (load & beat.last) begin
        window_loaded[load_window] <= 1'b1;
      end
    end
  end

  // Rotate the beat so that window byte j lands at beat byte j mod 32
  always_comb begin
    case (start_code)
      2'd0:    rotated = {beat.data[255-8*18:0], beat.data[255 -: 8*18]};
      2'd1:    rotated = {beat.data[255-8*22:0], beat.data[255 -: 8*22]};
      2'd2:    rotated = {beat.data[255-8*6:0],  beat.data[255 -: 8*6]};
      default: rotated = {beat.data[255-8*10:0], beat.data[255 -: 8*10]};
    endcase
  end

  // Groups written by this beat below and above the split
  assign low_group  = $signed({2'b00, beat.index}) - $signed({3'b000, start_code[1] ? 2'd2 : 2'd1});
  assign high_group = low_group - 5'sd1;

  for (genvar w = 0; w < 4; w++) begin : g_window
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
        logic                            enable;
        logic                            gated_clk;
        logic [8*SEGMENT_BYTES[s]-1:0]   bytes;

        assign enable = load & (load_window == 2'(w)) &
                        (SEGMENT_LOW[start_code][s] ? low_group == 5'(g) : high_group == 5'(g));

        ogw_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          bytes <= rotated[255-8*SEGMENT_FIRST[s] -: 8*SEGMENT_BYTES[s]];
        end

        assign window_data[w][WINDOW_BITS-1-256*g-8*SEGMENT_FIRST[s] -: 8*SEGMENT_BYTES[s]] = bytes;
      end
    end
  end

  // Select the walker's and the rewriter's windows as AND-OR, which maps to fewer cells than a
  // mux tree
  always_comb begin
    walker_view   = '0;
    rewriter_view = '0;
    for (int w = 0; w < 4; w++) begin
      walker_view   |= window_data[w] & {WINDOW_BITS{walker_select == 2'(w)}};
      rewriter_view |= window_data[w] & {WINDOW_BITS{release_pointer == 2'(w)}};
    end
  end

  // Length fields of every window for the walker's recurrence
  for (genvar w = 0; w < 4; w++) begin : g_length
    for (genvar x = 0; x < WINDOW_WORDS; x++) begin : g_word
      assign length_fields[5*(WINDOW_WORDS*w+x) +: 5] = window_data[w][WINDOW_BITS-1-32*x-27 -: 5];
    end
  end

  assign idle = busy == '0;

endmodule
