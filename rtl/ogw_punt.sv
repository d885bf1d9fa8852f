// Punt port

module ogw_punt (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          header_valid,
  input  logic [7:0]    header_reason,
  input  logic [3:0]    header_beats,
  input  logic [4:0]    header_empty,
  input  logic [63:0]   header_meta,
  output logic          header_ready,
  input  logic          write_valid,
  input  logic [2:0]    write_beat,
  input  logic [255:0]  write_data,
  input  logic          write_last,
  input  logic          reply_request_valid,
  output logic          reply_request_ready,

  input  logic          reply_valid,
  input  logic [4:0]    reply_flits,
  output logic [4:0]    reply_select,
  input  logic [63:0]   reply_flit,
  output logic          reply_release,

  output logic          punt_valid,
  output logic [63:0]   punt_data,
  output logic          punt_last,
  input  logic          punt_credit,

  output logic          idle
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [255:0] buffer [8];
  logic [7:0]   beat_clock;

  logic [1:0]   queue_reply;
  logic [1:0]   queue_reply_next;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic         queue_empty;
  logic         active_reply;

  logic         header_held;
  logic         header_complete;
  logic [7:0]   reason;
  logic [3:0]   beats;
  logic [4:0]   empty;
  logic [63:0]  meta;
  logic         reply_queued;

  logic [5:0]   flit_index;
  logic [5:0]   reply_last;
  logic         reply_empty;
  logic         reply_fetch_first;
  logic         reply_fetch_next;
  logic [4:0]   reply_fetch;
  logic         reply_staged;
  logic [63:0]  reply_word;
  logic         at_last;
  logic         sendable;
  logic         send;
  logic         send_last;
  logic         reply_skip;
  logic         message_done;
  logic [63:0]  flit;
  logic [4:0]   buffer_flit;
  logic [63:0]  buffer_word;
  logic [63:0]  buffer_word_next;

  logic [4:0]   credits;

  // Hold the punted header beats, each beat behind its own clock gate
  // A beat register is written only by the output stage while it fills a claimed buffer, so its gate enable is the
  // write strobe of that beat and nothing else.
  for (genvar b = 0; b < 8; b++) begin : g_beat
    ogw_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid & (write_beat == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[b])
    );

    logic [255:0] beat_data;

    always_ff @(posedge beat_clock[b]) begin
      beat_data <= write_data;
    end

    assign buffer[b] = beat_data;
  end

  // Queue the messages in arrival order
  // The buffer holds one punted header and the configuration store one reply, so two entries are enough.
  assign header_ready = ~header_held;
  assign reply_request_ready = ~reply_queued;
  assign queue_empty = queue_write == queue_read;

  always_comb begin
    queue_reply_next = queue_reply;
    if (header_valid || reply_request_valid) begin
      queue_reply_next[queue_write[0]] = reply_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_reply <= queue_reply_next;
  end

  // Register the kind of the message at the head of the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      active_reply <= 1'b0;
    end else begin
      active_reply <= queue_reply_next[queue_read[0] ^ message_done];
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      reason <= header_reason;
      beats <= header_beats;
      empty <= header_empty;
      meta <= header_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      header_held <= 1'b0;
      header_complete <= 1'b0;
      reply_queued <= 1'b0;
    end else begin
      if (header_valid || reply_request_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (message_done) begin
        queue_read <= queue_read + 2'd1;
      end
      if (header_valid) begin
        header_held <= 1'b1;
      end else if (message_done && !active_reply) begin
        header_held <= 1'b0;
      end
      if (write_valid && write_last) begin
        header_complete <= 1'b1;
      end else if (message_done && !active_reply) begin
        header_complete <= 1'b0;
      end
      if (reply_request_valid) begin
        reply_queued <= 1'b1;
      end else if (message_done && active_reply) begin
        reply_queued <= 1'b0;
      end
    end
  end

  // Register the reply length a cycle early
  // The configuration store settles the length at least a cycle before reply_valid rises and holds it until the
  // release, which reply_length_steady checks.
  always_ff @(posedge clk) begin
    reply_last <= 6'(reply_flits) - 6'd1;
    reply_empty <= reply_flits == 5'd0;
  end

  // Send one flit a cycle while a credit is left
  // A reply without reads has no flits and only releases the configuration store. A punted header's last flit is
  // flit 4 x beats + 1.
  assign at_last = active_reply ? (flit_index == reply_last) : (flit_index == {beats, 2'b01});
  assign sendable = ~queue_empty & (active_reply ? reply_valid & reply_staged : header_complete);
  assign reply_skip = ~queue_empty & active_reply & reply_valid & reply_empty;
  assign send = sendable & ~reply_skip & (credits != 5'd0);
  assign send_last = send & at_last;
  assign message_done = send_last | reply_skip;
  assign reply_release = active_reply & message_done;

  // Stage each reply flit a cycle ahead of its send
  // The configuration store's flit select lies far from the port register, so reply_word takes the flit first. The
  // first flit is fetched in the cycle before the first send and each send fetches the next one, so a reply starts a
  // cycle later than a header would. A staged flit is not sent until a credit is left.
  assign reply_fetch_first = ~queue_empty & active_reply & reply_valid & ~reply_empty & ~reply_staged;
  assign reply_fetch_next = reply_fetch_first | (send & active_reply);
  assign reply_select = reply_fetch;

  always_ff @(posedge clk) begin
    if (reset || message_done) begin
      reply_staged <= 1'b0;
      reply_fetch <= 5'd0;
    end else if (reply_fetch_next) begin
      reply_staged <= 1'b1;
      reply_fetch <= reply_fetch + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_fetch_next) begin
      reply_word <= reply_flit;
    end
  end

  // Count the flits, and the buffer flits one behind
  always_ff @(posedge clk) begin
    if (reset || message_done) begin
      flit_index <= 6'd0;
      buffer_flit <= 5'd31;
    end else if (send) begin
      flit_index <= flit_index + 6'd1;
      buffer_flit <= buffer_flit + 5'd1;
    end
  end

  // Fetch the next buffer flit while the current flit is sent
  // Sending flit n loads buffer flit n - 1, which flit n + 1 sends, so the beat select has a cycle of its own.
  // The header is complete before its first flit is sent, and the buffer is not written again until the message ends.
  always_comb begin
    buffer_word_next = '0;
    for (int f = 0; f < 32; f++) begin
      buffer_word_next = buffer_word_next | (buffer[f / 4][255 - 64 * (f % 4) -: 64] & {64{buffer_flit == 5'(f)}});
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      buffer_word <= buffer_word_next;
    end
  end

  // Select the flit: reason word, metadata, then the beats byte 0 first
  always_comb begin
    if (active_reply) begin
      flit = reply_word;
    end else if (flit_index == 6'd0) begin
      flit = {8'h01, reason, 4'd0, beats, 3'd0, empty, 32'd0};
    end else if (flit_index == 6'd1) begin
      flit = meta;
    end else begin
      flit = buffer_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      punt_valid <= 1'b0;
    end else begin
      punt_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      punt_data <= flit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      punt_last <= 1'b0;
    end else if (send) begin
      punt_last <= send_last;
    end
  end

  // Count the credits, returned one per punt_credit cycle and never above 16
  // The send decision reads only the registered count, so the late punt_credit input only reaches the counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
    end else if (send && !punt_credit) begin
      credits <= credits - 5'd1;
    end else if (!send && punt_credit && (credits != CREDITS)) begin
      credits <= credits + 5'd1;
    end
  end

  assign idle = queue_empty & ~punt_valid;

  // Only one message arrives in a cycle, and a reply's length is steady while it is offered
  always_ff @(posedge clk) begin
    if (!reset) begin
      one_message: assert (!(header_valid && reply_request_valid));
      if (reply_valid) begin
        reply_length_steady: assert ((reply_last == 6'(reply_flits) - 6'd1) && (reply_empty == (reply_flits == 5'd0)));
      end
      if (reply_staged) begin
        reply_stage_follows_index: assert (active_reply && (reply_fetch == 5'(flit_index) + 5'd1));
      end
    end
  end

endmodule
