// Header input stage

module ogw_input
  import ogw_pkg::*;
#(
  parameter int PACKET_LIMIT = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         hin_valid,
  output logic         hin_ready,
  input  logic [255:0] hin_data,
  input  logic         hin_last,
  input  logic [4:0]   hin_empty,
  input  logic [63:0]  hin_meta,

  input  logic         window_available,
  input  logic         config_ready,
  input  logic         bist_hold,
  input  logic         table_init_busy,
  input  logic         release_valid,

  output logic         beat_valid,
  output beat_t        beat,
  output logic [5:0]   beat_address,
  output logic [63:0]  packet_meta,
  output logic [5:0]   packet_address,

  output logic         idle
);

  logic         port_in_packet;
  logic [3:0]   port_count;
  logic         port_config;
  logic         port_take;
  logic         port_first;
  logic         port_discard;
  logic [2:0]   port_index;
  logic         port_last;
  logic [4:0]   port_empty;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [4:0]   skid_empty;

  logic         hold;
  logic [1:0]   slot_wait;
  logic [3:0]   packets_in_flight;
  logic [5:0]   write_pointer;

  logic         source_valid;
  logic         source_first;
  logic         source_config;
  logic         start_allowed;
  logic         advance;
  logic         packet_start;

  // Take beats only from registered state
  // A first beat is taken only after the slot and outside a hold; within a packet every beat is taken.
  assign hin_ready = ~skid_valid & (port_in_packet | ((slot_wait == 2'd0) & ~hold));
  assign port_take = hin_valid & hin_ready;
  assign port_first = port_take & ~port_in_packet;

  // Decorate the port beat
  // Beats after the eighth are taken and dropped, and the eighth then closes the packet.
  assign port_discard = port_in_packet & port_count[3];
  assign port_index = port_in_packet ? port_count[2:0] : 3'd0;
  assign port_last = hin_last | (port_index == 3'd7);
  assign port_empty = hin_last ? hin_empty : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_in_packet <= 1'b0;
    end else if (port_take) begin
      port_in_packet <= ~hin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      port_count <= port_discard ? port_count : 4'(port_index) + 4'd1;
      port_config <= port_in_packet ? port_config : hin_meta[63];
    end
  end

  // Select the skid beat ahead of the port
  // Only a first beat ever waits in the skid register.
  assign source_valid = skid_valid | (port_take & ~port_discard);
  assign source_first = skid_valid | ~port_in_packet;
  assign source_config = skid_valid ? packet_meta[63] : hin_meta[63];

  // Start a packet only when every stage behind can take it
  assign start_allowed = (slot_wait == 2'd0)
                       & window_available
                       & (packets_in_flight != 4'(PACKET_LIMIT))
                       & ~table_init_busy
                       & (~source_config | config_ready);
  assign advance = source_valid & (~source_first | start_allowed);
  assign packet_start = advance & source_first;

  // Hold a first beat that cannot start
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= source_valid & ~advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && hin_valid) begin
      skid_data <= hin_data;
      skid_last <= port_last;
      skid_empty <= port_empty;
    end
  end

  // Register the beat stream
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid || hin_valid) begin
      beat.first <= source_first;
      beat.last <= skid_valid ? skid_last : port_last;
      beat.index <= skid_valid ? 3'd0 : port_index;
      beat.empty <= skid_valid ? skid_empty : port_empty;
      beat.configuration <= source_first ? source_config : port_config;
      beat.data <= skid_valid ? skid_data : hin_data;
      beat_address <= write_pointer;
    end
  end

  // Keep the metadata of the packet from its first beat at the port
  // The parser takes a packet's metadata with its last beat, never later than the next first beat is taken, and
  // nothing advances while a first beat waits, so the write pointer is already the packet's buffer address.
  always_ff @(posedge clk) begin
    if (port_first) begin
      packet_meta <= hin_meta;
      packet_address <= write_pointer;
    end
  end

  // Count the minimum slot of four cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_wait <= 2'd0;
    end else if (packet_start) begin
      slot_wait <= 2'd3;
    end else if (slot_wait != 2'd0) begin
      slot_wait <= slot_wait - 2'd1;
    end
  end

  // Register the input holds
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b1;
    end else begin
      hold <= bist_hold | table_init_busy;
    end
  end

  // Allocate header buffer beats
  // At most PACKET_LIMIT packets of at most eight beats are held, so the ring of 64 beats never overflows.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
    end else if (advance) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Count packets until the output stage releases them
  always_ff @(posedge clk) begin
    if (reset) begin
      packets_in_flight <= 4'd0;
    end else if (packet_start && !release_valid) begin
      packets_in_flight <= packets_in_flight + 4'd1;
    end else if (release_valid && !packet_start) begin
      packets_in_flight <= packets_in_flight - 4'd1;
    end
  end

  // Report idle only once the hold has closed the port
  // A first beat can still be taken in the cycle in which the BIST hold rises, so the registered hold must be seen
  // before the pipeline counts as empty.
  assign idle = hold & ~skid_valid & ~port_in_packet & (packets_in_flight == 4'd0);

endmodule
