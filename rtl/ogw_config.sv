// Configuration command store and reply

module ogw_config
  import ogw_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             beat_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  beat_t            beat,
  // verilator lint_on UNUSEDSIGNAL
  output logic             ready,

  output logic             tunnel_command_valid,
  output config_command_t  tunnel_command,
  input  logic             tunnel_command_ready,
  input  logic             tunnel_read_valid,
  input  logic [127:0]     tunnel_read_data,

  output logic             class_command_valid,
  output config_command_t  class_command,
  input  logic             class_command_ready,
  input  logic             class_read_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]     class_read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic             template_command_valid,
  output config_command_t  template_command,
  input  logic             template_command_ready,
  input  logic             template_read_valid,
  input  logic [127:0]     template_read_data,

  output logic             reply_valid,
  output logic [4:0]       reply_flits,
  input  logic [4:0]       reply_select,
  output logic [63:0]      reply_flit,
  input  logic             reply_release,

  output logic             idle
);

  localparam logic [1:0] TABLE_TUNNEL   = 2'd0;
  localparam logic [1:0] TABLE_CLASS    = 2'd1;
  localparam logic [1:0] TABLE_TEMPLATE = 2'd2;
  localparam logic [1:0] PHASE_DONE     = 2'd3;

  // Command in beat order, with the slot of its data
  typedef struct packed {
    logic         write;
    logic [1:0]   table_number;
    logic [1:0]   way;
    logic [7:0]   index;
    logic [2:0]   slot;
  } entry_t;

  // Fields of a read for its tag word
  typedef struct packed {
    logic [15:0]  tag;
    logic [1:0]   table_number;
    logic [1:0]   way;
    logic [7:0]   index;
  } read_tag_t;

  entry_t           entry [8];
  logic [127:0]     slot_data [8];
  read_tag_t        read_tag [8];
  logic [3:0]       entry_count;
  logic [3:0]       read_count;
  logic [2:0]       write_count;
  logic [7:0]       entry_valid;
  logic [2:0][7:0]  entry_table;
  logic [7:0]       popped;
  logic [2:0]       return_queue [8];
  logic [3:0]       queue_in;
  logic [3:0]       queue_out;
  logic             head_write;
  logic             busy;
  logic             packet_done;

  logic             decode_tunnel;
  logic             decode_class;
  logic             decode_template;
  logic             decode_write;
  logic [1:0]       decode_table;
  logic             decode_enable;
  logic             command_beat;
  logic [2:0]       decode_slot;

  logic             command_valid;
  logic [2:0]       head;
  logic [2:0]       head_slot;
  logic             pop;
  logic             read_return;
  logic [127:0]     return_data;
  logic [2:0]       return_slot;
  logic [7:0]       slot_write;
  logic [127:0]     write_data;

  logic [1:0]       phase;
  logic [7:0]       phase_table;
  logic [7:0]       candidates;
  logic [7:0]       second_candidates;
  logic [2:0]       first;
  logic [2:0]       second;

  logic [24:0]      flit_select;
  config_command_t  command;

  // Find the lowest set bit of a mask
  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (mask[e]) begin
        lowest = 3'(e);
      end
    end
  endfunction

  // Decode the command beats
  ogw_command_decode u_command_decode (
    .header         (beat.data[255:232]),
    .tunnel         (decode_tunnel),
    .class_table    (decode_class),
    .template_table (decode_template)
  );

  assign decode_write = beat.data[255:248] == 8'h01;
  assign command_beat = beat_valid & beat.configuration;
  assign decode_enable = command_beat & (decode_tunnel | decode_class | decode_template);

  always_comb begin
    if (decode_class) begin
      decode_table = TABLE_CLASS;
    end else if (decode_template) begin
      decode_table = TABLE_TEMPLATE;
    end else begin
      decode_table = TABLE_TUNNEL;
    end
  end

  // Give reads the data slots from the bottom in read order and writes the slots from the top
  // A packet holds at most eight commands, so the two never meet, and the reply reads its data without a lookup.
  assign decode_slot = decode_write ? ~write_count : read_count[2:0];

  // Store each kept command in beat order
  // Every command beat is written into the next free place, and only a kept command moves the counts on, which keeps
  // the decode off the write enables. A beat that is dropped is overwritten by the next one or never read.
  always_ff @(posedge clk) begin
    if (command_beat) begin
      entry[entry_count[2:0]].write <= decode_write;
      entry[entry_count[2:0]].table_number <= decode_table;
      entry[entry_count[2:0]].way <= beat.data[233:232];
      entry[entry_count[2:0]].index <= beat.data[231:224];
      entry[entry_count[2:0]].slot <= decode_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (command_beat) begin
      read_tag[read_count[2:0]].tag <= beat.data[223:208];
      read_tag[read_count[2:0]].table_number <= decode_table;
      read_tag[read_count[2:0]].way <= beat.data[233:232];
      read_tag[read_count[2:0]].index <= beat.data[231:224];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      entry_count <= 4'd0;
      read_count <= 4'd0;
      write_count <= 3'd0;
    end else if (decode_enable) begin
      entry_count <= entry_count + 4'd1;
      read_count <= read_count + 4'(!decode_write);
      write_count <= write_count + 3'(decode_write);
    end
  end

  // Track the one configuration packet in flight
  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      busy <= 1'b0;
      packet_done <= 1'b0;
    end else if (beat_valid && beat.configuration) begin
      busy <= 1'b1;
      packet_done <= beat.last;
    end
  end

  assign ready = ~busy;
  assign idle = ~busy;

  // Classify the stored entries
  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      entry_valid <= 8'd0;
    end else if (decode_enable) begin
      entry_valid[entry_count[2:0]] <= 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 3; t++) begin
        entry_table[t][e] = entry[e].table_number == 2'(t);
      end
    end
  end

  // Hand out the commands table by table, tunnel first, each table in beat order
  // A table starts only when the one before it has taken every command and returned every read. This follows the
  // order in which the owners meet the packet's token, and it leaves one table at a time returning reads.
  assign pop = command_valid & (((phase == TABLE_TUNNEL) & tunnel_command_ready)
                              | ((phase == TABLE_CLASS) & class_command_ready)
                              | ((phase == TABLE_TEMPLATE) & template_command_ready));

  always_comb begin
    phase_table = 8'd0;
    for (int t = 0; t < 3; t++) begin
      if (phase == 2'(t)) begin
        phase_table = entry_table[t];
      end
    end
    candidates = phase_table & entry_valid & ~popped;
    first = lowest(candidates);
    second_candidates = candidates;
    second_candidates[first] = 1'b0;
    second = lowest(second_candidates);
  end

  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      phase <= TABLE_TUNNEL;
    end else if (packet_done && (phase != PHASE_DONE) && (candidates == 8'd0) && (queue_in == queue_out)) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      popped <= 8'd0;
      command_valid <= 1'b0;
    end else begin
      if (pop) begin
        popped[head] <= 1'b1;
      end
      command_valid <= pop ? (second_candidates != 8'd0) : (candidates != 8'd0);
    end
  end

  // Register the head and its data slot
  // The head is chosen from registered state, so after a pop it moves to the second candidate found a cycle ahead.
  always_ff @(posedge clk) begin
    head <= pop ? second : first;
    head_slot <= pop ? entry[second].slot : entry[first].slot;
    head_write <= pop ? entry[second].write : entry[first].write;
  end

  assign command.write = head_write;
  assign command.way = entry[head].way;
  assign command.index = entry[head].index;
  assign command.data = slot_data[head_slot];

  assign tunnel_command_valid = command_valid & (phase == TABLE_TUNNEL);
  assign tunnel_command = command;
  assign class_command_valid = command_valid & (phase == TABLE_CLASS);
  assign class_command = command;
  assign template_command_valid = command_valid & (phase == TABLE_TEMPLATE);
  assign template_command = command;

  // Queue the data slots of the reads handed out, which return in the same order
  always_ff @(posedge clk) begin
    if (pop && !head_write) begin
      return_queue[queue_in[2:0]] <= head_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reply_release) begin
      queue_in <= 4'd0;
      queue_out <= 4'd0;
    end else begin
      queue_in <= queue_in + {3'd0, pop & ~head_write};
      queue_out <= queue_out + {3'd0, read_return};
    end
  end

  assign read_return = tunnel_read_valid | class_read_valid | template_read_valid;
  assign return_slot = return_queue[queue_out[2:0]];

  always_comb begin
    if (tunnel_read_valid) begin
      return_data = tunnel_read_data;
    end else if (class_read_valid) begin
      return_data = {64'd0, class_read_data[63:0]};
    end else begin
      return_data = template_read_data;
    end
  end

  // Write command data while decoding and read data afterwards
  // The two never meet, since an owner takes a command only after the packet's last beat. A command beat is written
  // into both the next write slot and the next read slot, so that its opcode stays off the slot enables. The slot
  // that does not belong to the command is free and is overwritten by a later beat or never read. A read's own data
  // field thus lies in its read slot, and in scan mode, where the wrappers return their write data, a read returns
  // that field and never an entry that an earlier reply left in the slot.
  assign write_data = command_beat ? beat.data[127:0] : return_data;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_write[s] = command_beat ? ((~write_count == 3'(s)) | (read_count[2:0] == 3'(s)))
                                   : (read_return & (return_slot == 3'(s)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (slot_write[s]) begin
        slot_data[s] <= write_data;
      end
    end
  end

  // Offer the reply once every command is done
  // A packet without reads still offers a reply of no flits, so the punt port releases every configuration packet.
  assign reply_valid = busy & (phase == PHASE_DONE);
  assign reply_flits = (read_count == 4'd0) ? 5'd0 : 5'(read_count) * 5'd3 + 5'd1;

  // Select the flit: reason word, then a tag word and two data words for each read
  // The flit number is decoded straight into one select per word, to keep the punt port's path short.
  always_comb begin
    for (int f = 0; f < 25; f++) begin
      flit_select[f] = reply_select == 5'(f);
    end
  end

  always_comb begin
    reply_flit = flit_select[0] ? {8'h02, 8'h00, 4'h0, read_count, 40'd0} : 64'd0;
    for (int r = 0; r < 8; r++) begin
      reply_flit |= flit_select[3 * r + 1] ? {read_tag[r].tag,
                                              6'd0, read_tag[r].table_number,
                                              6'd0, read_tag[r].way,
                                              read_tag[r].index,
                                              24'd0} : 64'd0;
      reply_flit |= flit_select[3 * r + 2] ? slot_data[r][127:64] : 64'd0;
      reply_flit |= flit_select[3 * r + 3] ? slot_data[r][63:0] : 64'd0;
    end
  end

endmodule
