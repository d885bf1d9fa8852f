// Tenon-OGW option walker

module ogw_walker
  import ogw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       parse_valid,
  input  parse_t                     parse,
  output logic                       parse_ready,

  input  logic [3:0]                 window_loaded,
  output logic [1:0]                 walker_select,
  input  logic [WINDOW_WORDS*32-1:0] walker_view,
  input  logic [4*WINDOW_WORDS*5-1:0] length_fields,

  output logic                       item_valid,
  input  logic                       item_ready,
  output logic                       item_last,
  output logic                       item_option,
  output logic                       item_configuration,
  output logic                       item_overrun,
  output logic [3:0]                 item_class_commands,
  output logic [WINDOW_OFFSET_BITS-1:0] item_offset,
  output logic [5:0]                 item_size,
  output logic [OPTION_END_BITS-1:0] item_end,
  output logic [23:0]                item_key,

  output logic                       packet_valid,
  input  logic                       packet_ready,
  output logic [1:0]                 packet_kind,
  output logic                       packet_eligible,
  output logic [1:0]                 packet_reason,
  output logic [5:0]                 packet_option_length,
  output logic [8:0]                 packet_length,
  output logic [3:0]                 packet_template_commands,

  output logic                       idle
);

  localparam int PACKET_BITS = 2 + 1 + 2 + 6 + 9 + 4;

  logic        active;
  logic        output_free;
  logic        start;
  logic        geneve;
  logic        eligible;
  logic        walk;
  logic        step;
  logic [WINDOW_OFFSET_BITS-1:0] offset;
  logic [WINDOW_OFFSET_BITS-1:0] remaining_less_one;
  logic [WINDOW_OFFSET_BITS-1:0] current_remaining;
  logic [4:0]  length_field;
  logic [4:0]  window_length [4];
  logic        done;
  logic [23:0] key;
  logic [1:0]  reason;
  logic [31:0] view_word [WINDOW_WORDS];
  logic [2:0]  packet_count;
  logic [PACKET_BITS-1:0] packet_head;

  for (genvar x = 0; x < WINDOW_WORDS; x++) begin : g_word
    assign view_word[x] = walker_view[WINDOW_WORDS*32-1-32*x -: 32];
  end

  assign output_free = ~item_valid | item_ready;
  assign start       = ~active & output_free & parse_valid & window_loaded[walker_select];
  assign geneve      = parse.kind == KIND_GENEVE;
  assign eligible    = geneve & ~parse.window_overrun & ~parse.header_overrun;
  assign walk        = eligible & (parse.option_length != '0);
  assign step        = output_free & (active | (start & walk));
  assign parse_ready = start;

  // Walk one option: select its length field, add, compare with the option end
  assign current_remaining = active ? remaining_less_one : WINDOW_OFFSET_BITS'(parse.option_length - 6'd1);

  // Select the length field in every window first, so that the window select is off the recurrence
  for (genvar w = 0; w < 4; w++) begin : g_length
    logic [4:0] field [WINDOW_WORDS];

    for (genvar x = 0; x < WINDOW_WORDS; x++) begin : g_word
      assign field[x] = length_fields[5*(WINDOW_WORDS*w+x) +: 5];
    end

    assign window_length[w] = field[offset];
  end

  assign length_field = window_length[walker_select];
  assign key          = view_word[offset][31:8];
  assign done         = WINDOW_OFFSET_BITS'(length_field) >= current_remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      offset        <= '0;
      walker_select <= '0;
      item_valid    <= 1'b0;
    end else begin
      if (step) begin
        active <= ~done;
        offset <= done ? '0 : offset + length_field + 1'b1;
      end
      if (step & done | start & ~walk) begin
        walker_select <= walker_select + 1'b1;
      end
      if (output_free) begin
        item_valid <= step | start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      remaining_less_one <= current_remaining - length_field - 1'b1;
    end
  end

  // Emitted item
  always_ff @(posedge clk) begin
    if (step) begin
      item_last           <= done;
      item_option         <= 1'b1;
      item_configuration  <= 1'b0;
      item_overrun        <= WINDOW_OFFSET_BITS'(length_field) > current_remaining;
      item_class_commands <= '0;
      item_offset         <= offset;
      item_size           <= {1'b0, length_field} + 6'd1;
      item_end            <= OPTION_END_BITS'(offset) + OPTION_END_BITS'(length_field) + 1'b1;
      item_key            <= key;
    end else if (start) begin
      item_last           <= 1'b1;
      item_option         <= 1'b0;
      item_configuration  <= parse.kind == KIND_CONFIG;
      item_overrun        <= 1'b0;
      item_class_commands <= parse.class_commands;
      item_offset         <= '0;
      item_size           <= '0;
      item_end            <= '0;
      item_key            <= '0;
    end
  end

  // Packet tokens for the rewriter
  assign reason = ~geneve                ? 2'd0 :
                  parse.window_overrun   ? 2'd1 :
                  parse.header_overrun   ? 2'd2 : 2'd0;

  ogw_option_queue #(
    .WIDTH (PACKET_BITS),
    .DEPTH (4)
  ) u_packet_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (start),
    .push_data  ({parse.kind, eligible, reason, parse.option_length, parse.length,
                  parse.template_commands}),
    .pop        (packet_ready),
    .head_valid (packet_valid),
    .head_data  (packet_head),
    .count      (packet_count)
  );

  assign {packet_kind, packet_eligible, packet_reason, packet_option_length, packet_length,
          packet_template_commands} = packet_head;

  assign idle = ~active & ~item_valid & (packet_count == '0);

endmodule
