// Tenon-OGW option engine unit bench

module ogw_option_engine_tb;
  import ogw_pkg::*;

  // Stimulus and checks
  localparam int PERIOD_PS = 943;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #(PERIOD_PS / 2) clk = ~clk;

  logic                       beat_valid;
  beat_t                      beat;
  logic                       window_available;
  logic                       parse_valid;
  parse_t                     parse;
  logic                       parse_ready;
  logic                       tunnel_valid;
  tunnel_t                    tunnel;
  logic                       tunnel_ready;
  logic                       result_valid;
  option_result_t             result;
  logic                       result_ready;
  logic [WINDOW_WORDS*32-1:0] finished_area_0;
  logic [WINDOW_WORDS*32-1:0] finished_area_1;
  logic [WINDOW_WORDS*32-1:0] finished_area_2;
  logic [2:0]                 area_release;
  logic                       class_command_valid;
  config_command_t            class_command;
  logic                       class_command_ready;
  logic                       class_read_valid;
  logic [127:0]               class_read_data;
  logic                       template_command_valid;
  config_command_t            template_command;
  logic                       template_command_ready;
  logic                       template_read_valid;
  logic [127:0]               template_read_data;
  table_clear_t               table_clear;
  bist_status_t [3:0]         bist_status;
  logic                       idle;

  ogw_option_engine dut (
    .clk                    (clk),
    .reset                  (reset),
    .beat_valid             (beat_valid),
    .beat                   (beat),
    .window_available       (window_available),
    .parse_valid            (parse_valid),
    .parse                  (parse),
    .parse_ready            (parse_ready),
    .tunnel_valid           (tunnel_valid),
    .tunnel                 (tunnel),
    .tunnel_ready           (tunnel_ready),
    .result_valid           (result_valid),
    .result                 (result),
    .result_ready           (result_ready),
    .finished_area_0        (finished_area_0),
    .finished_area_1        (finished_area_1),
    .finished_area_2        (finished_area_2),
    .area_release           (area_release),
    .class_command_valid    (class_command_valid),
    .class_command          (class_command),
    .class_command_ready    (class_command_ready),
    .class_read_valid       (class_read_valid),
    .class_read_data        (class_read_data),
    .template_command_valid (template_command_valid),
    .template_command       (template_command),
    .template_command_ready (template_command_ready),
    .template_read_valid    (template_read_valid),
    .template_read_data     (template_read_data),
    .table_clear            (table_clear),
    .scan_mode              (1'b0),
    .scan_en                (1'b0),
    .bist_command           ('0),
    .bist_select            (4'd0),
    .bist_status            (bist_status),
    .idle                   (idle)
  );

  // Reference model

  logic [63:0]  model_class [2][256];
  logic [127:0] model_template [256];

  function automatic logic [7:0] rol8(logic [7:0] x, int n);
    return 8'((x << n) | (x >> (8 - n)));
  endfunction

  function automatic logic [7:0] class_hash(int way, logic [23:0] key);
    if (way == 0) begin
      return key[7:0] ^ key[15:8] ^ key[23:16];
    end
    return rol8(key[7:0], 1) ^ rol8(key[15:8], 4) ^ rol8(key[23:16], 6);
  endfunction

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] ones_sum_words(logic [31:0] words [$]);
    logic [15:0] sum;
    sum = 16'd0;
    foreach (words[i]) begin
      sum = ones_add(sum, words[i][31:16]);
      sum = ones_add(sum, words[i][15:0]);
    end
    return sum;
  endfunction

  class Packet;
    int              number;
    int              kind;
    logic [7:0]      bytes [256];
    int              length;
    int              beats;
    parse_t          parse;
    tunnel_t         tunnel;
    int              tunnel_delay;
    option_result_t  expected;
    logic [31:0]     new_area [$];
    logic            check_built;
    string           label;
  endclass

  Packet     send_queue [$];
  Packet     parse_queue [$];
  Packet     tunnel_queue [$];
  Packet     result_queue [$];
  config_command_t class_command_queue [$];
  config_command_t template_command_queue [$];
  logic [127:0] class_read_expected [$];
  logic [127:0] template_read_expected [$];

  int packets_generated;
  int packets_checked;
  int errors;
  int strips_seen;
  int rewrites_seen;
  int inserts_seen;
  int punts_seen [7];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  // Process the options of one Geneve packet from its bytes and the model tables
  function automatic void model_geneve(Packet p);
    int          start;
    int          option_length;
    logic [31:0] word;
    logic [31:0] old_area [$];
    logic [31:0] new_area [$];
    int          offset;
    int          size;
    logic        overrun;
    logic        critical_miss;
    logic        changed;
    logic        critical;
    logic [23:0] key;
    logic [63:0] entry;
    logic        hit;
    int          action;
    logic [127:0] template_data;
    int          reason;
    int          new_words;

    start         = p.parse.option_start;
    option_length = p.parse.option_length;
    p.expected    = '0;
    p.check_built = 1'b0;
    reason        = 0;

    if (p.parse.window_overrun) begin
      reason = 1;
    end else if (p.parse.header_overrun) begin
      reason = 2;
    end else begin
      for (int x = 0; x < option_length; x++) begin
        old_area.push_back({p.bytes[start+4*x], p.bytes[start+4*x+1], p.bytes[start+4*x+2],
                            p.bytes[start+4*x+3]});
      end

      // Walk, then decide each option
      offset        = 0;
      overrun       = 1'b0;
      critical_miss = 1'b0;
      changed       = p.tunnel.insert0 | p.tunnel.insert1;
      critical      = 1'b0;
      while (offset < option_length) begin
        word = old_area[offset];
        size = 1 + int'(word[4:0]);
        if (offset + size > option_length) begin
          overrun = 1'b1;
          break;
        end
        key = word[31:8];
        hit = 1'b0;
        action = 0;
        for (int w = 1; w >= 0; w--) begin
          entry = model_class[w][class_hash(w, key)];
          if (entry[63] && entry[55:32] == key) begin
            hit = 1'b1;
            action = int'(entry[25:24]);
            template_data = model_template[entry[23:16]];
          end
        end
        if (!hit) begin
          action = 0;
          if (word[15]) begin
            critical_miss = 1'b1;
          end
        end
        if (action == 1) begin
          changed = 1'b1;
          strips_seen++;
        end else if (action == 2) begin
          changed = 1'b1;
          rewrites_seen++;
          template_data[100:98] = 3'd0;
          for (int t = 0; t <= int'(template_data[97:96]); t++) begin
            new_area.push_back(template_data[127-32*t -: 32]);
          end
          critical |= template_data[111];
        end else begin
          for (int t = 0; t < size; t++) begin
            new_area.push_back(old_area[offset+t]);
          end
          critical |= word[15];
        end
        offset += size;
      end

      if (overrun) begin
        reason = 3;
      end else if (p.tunnel.hit) begin
        for (int insert = 0; insert < 2; insert++) begin
          if (insert == 0 ? p.tunnel.insert0 : p.tunnel.insert1) begin
            template_data = model_template[insert == 0 ? p.tunnel.insert0_template :
                                                         p.tunnel.insert1_template];
            template_data[100:98] = 3'd0;
            for (int t = 0; t <= int'(template_data[97:96]); t++) begin
              new_area.push_back(template_data[127-32*t -: 32]);
            end
            critical |= template_data[111];
            inserts_seen++;
          end
        end
        new_words = new_area.size();
        if (critical_miss) begin
          reason = 4;
        end else if (new_words > 32) begin
          reason = 5;
        end else if (p.length + 4 * (new_words - option_length) > 256) begin
          reason = 6;
        end
        if (reason == 0) begin
          p.check_built         = 1'b1;
          p.expected.changed    = changed;
          p.expected.new_length = 6'(new_words);
          p.expected.critical   = critical;
          p.expected.old_sum    = ones_sum_words(old_area);
          p.expected.new_sum    = ones_sum_words(new_area);
          p.new_area            = new_area;
        end
      end
    end
    p.expected.punt   = reason != 0;
    p.expected.reason = 8'(reason);
    punts_seen[reason]++;
  endfunction

  // Packet builders

  function automatic Packet new_packet(int kind, string label);
    Packet p;
    p = new();
    p.number = packets_generated++;
    p.kind   = kind;
    p.label  = label;
    p.parse  = '0;
    p.tunnel = '0;
    p.tunnel_delay = $urandom_range(0, 3);
    p.expected = '0;
    for (int i = 0; i < 256; i++) begin
      p.bytes[i] = 8'($urandom);
    end
    return p;
  endfunction

  function automatic void finish_parse(Packet p);
    p.beats             = (p.length + 31) / 32;
    p.parse.kind        = kind_t'(p.kind);
    p.parse.beats       = 4'(p.beats);
    p.parse.empty       = 5'(32 * p.beats - p.length);
    p.parse.length      = 9'(p.length);
  endfunction

  // Build a Geneve header whose declared option length may differ from the words given
  function automatic Packet geneve_packet(logic ipv6, logic vlan, logic [31:0] options [$],
                                          int declared_length, int inner_bytes, tunnel_t tunnel_token,
                                          string label);
    Packet p;
    int    start;
    int    ip_start;
    p = new_packet(KIND_GENEVE, label);
    ip_start = vlan ? 18 : 14;
    start    = ip_start + (ipv6 ? 40 : 20) + 16;
    if (vlan) begin
      {p.bytes[12], p.bytes[13]} = 16'h8100;
      {p.bytes[16], p.bytes[17]} = ipv6 ? 16'h86dd : 16'h0800;
    end else begin
      {p.bytes[12], p.bytes[13]} = ipv6 ? 16'h86dd : 16'h0800;
    end
    p.bytes[ip_start] = ipv6 ? 8'h60 : 8'h45;
    p.bytes[start-8]  = {2'b00, 6'(declared_length)};
    foreach (options[i]) begin
      if (start + 4 * i + 3 < 256) begin
        {p.bytes[start+4*i], p.bytes[start+4*i+1], p.bytes[start+4*i+2], p.bytes[start+4*i+3]} = options[i];
      end
    end
    p.length = start + 4 * options.size() + inner_bytes;
    if (p.length > 256) begin
      p.length = 256;
    end
    p.tunnel                   = tunnel_token;
    p.parse.ipv6               = ipv6;
    p.parse.vlan               = vlan;
    p.parse.option_start       = 8'(start);
    p.parse.option_length      = 6'(declared_length);
    p.parse.vni                = 24'($urandom);
    p.parse.window_overrun     = declared_length > 32;
    p.parse.header_overrun     = start + 4 * declared_length > p.length;
    finish_parse(p);
    model_geneve(p);
    return p;
  endfunction

  function automatic Packet plain_packet(int kind, string label);
    Packet p;
    p = new_packet(kind, label);
    p.length = $urandom_range(14, 256);
    p.tunnel.hit = kind == KIND_GPE ? 1'($urandom) : 1'b0;
    finish_parse(p);
    return p;
  endfunction

  // Build a configuration packet and apply its commands to the model in order
  function automatic Packet config_packet(config_command_t class_commands [$],
                                          config_command_t template_commands [$], string label);
    Packet p;
    p = new_packet(KIND_CONFIG, label);
    p.length = 32 * (class_commands.size() + template_commands.size() > 0 ?
                     class_commands.size() + template_commands.size() : 1);
    finish_parse(p);
    p.parse.class_commands    = 4'(class_commands.size());
    p.parse.template_commands = 4'(template_commands.size());
    foreach (class_commands[i]) begin
      class_command_queue.push_back(class_commands[i]);
      if (class_commands[i].write) begin
        model_class[class_commands[i].way[0]][class_commands[i].index] = class_commands[i].data[63:0];
      end else begin
        class_read_expected.push_back({64'd0,
                                       model_class[class_commands[i].way[0]][class_commands[i].index]});
      end
    end
    foreach (template_commands[i]) begin
      template_command_queue.push_back(template_commands[i]);
      if (template_commands[i].write) begin
        model_template[template_commands[i].index] = template_commands[i].data;
      end else begin
        template_read_expected.push_back(model_template[template_commands[i].index]);
      end
    end
    return p;
  endfunction

  function automatic config_command_t class_write(int way, logic [23:0] key, int action,
                                                  logic [7:0] template_index);
    config_command_t command;
    command        = '0;
    command.write  = 1'b1;
    command.way    = 2'(way);
    command.index  = class_hash(way, key);
    command.data   = '0;
    command.data[63]    = 1'b1;
    command.data[55:32] = key;
    command.data[25:24] = 2'(action);
    command.data[23:16] = template_index;
    return command;
  endfunction

  function automatic config_command_t template_write(logic [7:0] index, int words, logic critical);
    config_command_t command;
    command           = '0;
    command.write     = 1'b1;
    command.way       = 2'($urandom_range(0, 1));
    command.index     = index;
    command.data      = {$urandom, $urandom, $urandom, $urandom};
    command.data[111] = critical;
    command.data[97:96] = 2'(words - 1);
    return command;
  endfunction

  function automatic config_command_t table_read(int way, logic [7:0] index);
    config_command_t command;
    command       = '0;
    command.write = 1'b0;
    command.way   = 2'(way);
    command.index = index;
    return command;
  endfunction

  // Key plan

  // Keys with a fixed action, configured at the start
  logic [23:0] keep_key;
  logic [23:0] strip_key;
  logic [23:0] rewrite_key [4];
  logic [23:0] unknown_key;
  logic [7:0]  rewrite_template [4];

  function automatic logic [31:0] option_header(logic [23:0] key, int size, logic critical);
    logic [31:0] header;
    header = {key, 3'($urandom), 5'(size - 1)};
    header[15] = critical;
    return header;
  endfunction

  function automatic void push_option(ref logic [31:0] options [$], input logic [23:0] key, input int size,
                                      input logic critical);
    options.push_back(option_header(key, size, critical));
    for (int i = 1; i < size; i++) begin
      options.push_back($urandom);
    end
  endfunction

  function automatic logic [23:0] random_key();
    logic [23:0] key;
    key = 24'($urandom);
    key[7] = 1'b0;
    return key;
  endfunction

  function automatic tunnel_t random_tunnel(logic hit, int insert_chance);
    tunnel_t token;
    token                  = '0;
    token.hit              = hit;
    token.vni_rewrite      = 1'($urandom);
    token.new_vni          = 24'($urandom);
    token.insert0          = $urandom_range(0, 99) < insert_chance;
    token.insert0_template = 8'($urandom_range(0, 15));
    token.insert1          = $urandom_range(0, 99) < insert_chance;
    token.insert1_template = 8'($urandom_range(0, 15));
    return token;
  endfunction

  // Initial configuration: 16 templates, fixed keys in both ways, a key in both ways
  task automatic configure_tables();
    config_command_t class_commands [$];
    config_command_t template_commands [$];
    config_command_t command;

    keep_key    = 24'h0101_00;
    strip_key   = 24'h0202_10;
    unknown_key = 24'h7777_77;
    for (int i = 0; i < 4; i++) begin
      rewrite_key[i]      = 24'h0303_20 + 24'(i);
      rewrite_template[i] = 8'(i);
    end

    for (int t = 0; t < 16; t++) begin
      template_commands.push_back(template_write(8'(t), t < 4 ? t + 1 : $urandom_range(1, 4),
                                                 1'(t % 5 == 4)));
      if (template_commands.size() == 8) begin
        send_queue.push_back(config_packet(class_commands, template_commands, "templates"));
        template_commands = {};
      end
    end

    // Keep wins in way 0 over a strip entry for the same key in way 1
    class_commands.push_back(class_write(0, keep_key, 3, 8'd0));
    class_commands.push_back(class_write(1, keep_key, 1, 8'd0));
    class_commands.push_back(class_write(1, strip_key, 1, 8'd0));
    for (int i = 0; i < 4; i++) begin
      class_commands.push_back(class_write(i % 2, rewrite_key[i], 2, rewrite_template[i]));
    end
    class_commands.push_back(table_read(0, class_hash(0, keep_key)));
    send_queue.push_back(config_packet(class_commands, template_commands, "classes"));
    class_commands = {};
    template_commands.push_back(table_read(1, 8'd2));
    template_commands.push_back(table_read(0, 8'd3));
    send_queue.push_back(config_packet(class_commands, template_commands, "template reads"));
  endtask

  // Workloads

  // Every strip mask of eight options, the others kept or rewritten to random lengths
  task automatic strip_masks(int variants);
    logic [31:0] options [$];
    int          size;
    int          choice;
    logic [23:0] key;
    for (int variant = 0; variant < variants; variant++) begin
      for (int mask = 0; mask < 256; mask++) begin
        options = {};
        for (int i = 0; i < 8; i++) begin
          size = $urandom_range(1, 4);
          if (mask[i]) begin
            key = strip_key;
          end else begin
            choice = $urandom_range(0, 2);
            key = choice == 0 ? keep_key : rewrite_key[$urandom_range(0, 3)];
          end
          push_option(options, key, size, 1'b0);
        end
        send_queue.push_back(geneve_packet(1'($urandom), 1'($urandom), options, options.size(),
                                           $urandom_range(0, 24),
                                           random_tunnel(1'b1, variant == 0 ? 0 : 50),
                                           $sformatf("strip mask %02x", mask)));
      end
    end
  endtask

  // Random traffic with every kind of packet, punts and table changes on the way
  task automatic random_traffic(int count);
    logic [31:0] options [$];
    int          words;
    int          declared;
    int          size;
    int          choice;
    int          kind;
    logic [23:0] key;
    logic        critical;
    config_command_t class_commands [$];
    config_command_t template_commands [$];
    for (int n = 0; n < count; n++) begin
      kind = $urandom_range(0, 19);
      if (kind == 0) begin
        send_queue.push_back(plain_packet(KIND_OTHER, "other"));
      end else if (kind == 1) begin
        send_queue.push_back(plain_packet(KIND_GPE, "vxlan-gpe"));
      end else if (kind == 2) begin
        class_commands = {};
        template_commands = {};
        for (int c = 0; c < $urandom_range(0, 3); c++) begin
          key = random_key();
          class_commands.push_back($urandom_range(0, 3) == 0 ?
                                   table_read($urandom_range(0, 1), class_hash(0, key)) :
                                   class_write($urandom_range(0, 1), key, $urandom_range(0, 3),
                                               8'($urandom_range(0, 15))));
        end
        for (int c = 0; c < $urandom_range(0, 3); c++) begin
          template_commands.push_back($urandom_range(0, 3) == 0 ?
                                      table_read($urandom_range(0, 1), 8'($urandom_range(0, 15))) :
                                      template_write(8'($urandom_range(4, 15)), $urandom_range(1, 4),
                                                     1'($urandom_range(0, 5) == 0)));
        end
        send_queue.push_back(config_packet(class_commands, template_commands, "configuration"));
      end else begin
        options = {};
        words = $urandom_range(0, 32);
        while (options.size() < words) begin
          size = $urandom_range(1, words - options.size() < 6 ? words - options.size() : 6);
          choice = $urandom_range(0, 9);
          critical = 1'b0;
          case (choice)
            0, 1:    key = keep_key;
            2, 3:    key = strip_key;
            4, 5, 6: key = rewrite_key[$urandom_range(0, 3)];
            7:       begin key = random_key(); critical = $urandom_range(0, 3) == 0; end
            default: key = random_key();
          endcase
          push_option(options, key, size, critical | $urandom_range(0, 19) == 0);
        end
        declared = options.size();
        choice = $urandom_range(0, 29);
        if (choice == 0 && options.size() > 0) begin
          // Cut the option area inside its last option
          declared = options.size() - 1;
        end else if (choice == 1) begin
          declared = $urandom_range(33, 63);
        end
        send_queue.push_back(geneve_packet(1'($urandom), 1'($urandom), options, declared,
                                           choice == 2 ? 0 : $urandom_range(0, 90),
                                           random_tunnel($urandom_range(0, 5) != 0, 40),
                                           "geneve"));
        if (choice == 2) begin
          send_queue[$].length = send_queue[$].parse.option_start + $urandom_range(0, 4 * declared);
          if (send_queue[$].length < 64) begin
            send_queue[$].length = 64;
          end
          finish_parse(send_queue[$]);
          send_queue[$].parse.header_overrun =
            int'(send_queue[$].parse.option_start) + 4 * declared > send_queue[$].length;
          model_geneve(send_queue[$]);
        end
      end
    end
  endtask

  // Back-to-back four-beat, four-option headers, every option rewritten, two inserts
  task automatic four_option_headers(int count, logic all_rewrite);
    logic [31:0] options [$];
    tunnel_t     token;
    int          start;
    for (int n = 0; n < count; n++) begin
      options = {};
      for (int i = 0; i < 4; i++) begin
        push_option(options, all_rewrite ? rewrite_key[i] : keep_key, 2, 1'b0);
      end
      token = random_tunnel(1'b1, 0);
      token.insert0 = all_rewrite;
      token.insert1 = all_rewrite;
      start = 14 + (n % 3 == 0 ? 4 : 0) + (n % 2 == 1 ? 40 : 20) + 16;
      send_queue.push_back(geneve_packet(1'(n % 2), 1'(n % 3 == 0), options, options.size(),
                                         128 - start - 32, token, "four options"));
      send_queue[$].tunnel_delay = 0;
    end
  endtask

  // Drivers

  int  cycle;
  int  last_start_cycle;
  int  beat_index;
  logic sending;
  Packet current;
  int  start_cycle [int];
  int  last_beat_cycle [int];
  logic random_stalls;
  logic random_ready;
  int  release_delay_max;
  int  latency_max;
  int  result_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Header input: one packet at a time, at least four cycles apart, only with a window free
  always @(posedge clk) begin
    if (reset) begin
      beat_valid       <= 1'b0;
      sending          = 1'b0;
      last_start_cycle = -100;
    end else begin
      beat_valid <= 1'b0;
      if (!sending && send_queue.size() > 0 && window_available && cycle - last_start_cycle >= 4 &&
          !(random_stalls && $urandom_range(0, 3) == 0)) begin
        current = send_queue.pop_front();
        sending = 1'b1;
        beat_index = 0;
        last_start_cycle = cycle;
        start_cycle[current.number] = cycle;
      end
      if (sending && (beat_index == 0 || !(random_stalls && $urandom_range(0, 4) == 0))) begin
        beat_valid    <= 1'b1;
        beat.first    <= beat_index == 0;
        beat.last     <= beat_index == current.beats - 1;
        beat.index    <= 3'(beat_index);
        beat.empty    <= beat_index == current.beats - 1 ? current.parse.empty : 5'd0;
        beat.configuration <= current.kind == KIND_CONFIG;
        for (int b = 0; b < 32; b++) begin
          beat.data[255-8*b -: 8] <= current.bytes[32*beat_index+b];
        end
        if (beat_index == current.beats - 1) begin
          sending = 1'b0;
          last_beat_cycle[current.number] = cycle + 1;
          parse_queue.push_back(current);
          tunnel_queue.push_back(current);
          result_queue.push_back(current);
        end
        beat_index++;
      end
    end
  end

  // Parse tokens from the cycle after the last beat, tunnel tokens no earlier than cycle 9
  always @(posedge clk) begin
    if (reset) begin
      parse_valid  <= 1'b0;
      tunnel_valid <= 1'b0;
    end else begin
      if (parse_valid && parse_ready) begin
        parse_valid <= 1'b0;
      end
      if ((!parse_valid || parse_ready) && parse_queue.size() > 0 &&
          last_beat_cycle[parse_queue[0].number] + 1 <= cycle + 1) begin
        parse_valid <= 1'b1;
        parse       <= parse_queue.pop_front().parse;
      end
      if (tunnel_valid && tunnel_ready) begin
        tunnel_valid <= 1'b0;
      end
      if ((!tunnel_valid || tunnel_ready) && tunnel_queue.size() > 0 &&
          start_cycle[tunnel_queue[0].number] + 9 + tunnel_queue[0].tunnel_delay <= cycle + 1 &&
          last_beat_cycle[tunnel_queue[0].number] + 5 <= cycle + 1) begin
        tunnel_valid <= 1'b1;
        tunnel       <= tunnel_queue.pop_front().tunnel;
      end
    end
  end

  // Configuration command streams, in order, with gaps
  always @(posedge clk) begin
    if (reset) begin
      class_command_valid    <= 1'b0;
      template_command_valid <= 1'b0;
    end else begin
      if (class_command_valid && class_command_ready) begin
        void'(class_command_queue.pop_front());
      end
      if (template_command_valid && template_command_ready) begin
        void'(template_command_queue.pop_front());
      end
      class_command_valid <= 1'b0;
      if (class_command_queue.size() > 0 && !(random_stalls && $urandom_range(0, 3) == 0)) begin
        class_command_valid <= 1'b1;
        class_command       <= class_command_queue[0];
      end
      template_command_valid <= 1'b0;
      if (template_command_queue.size() > 0 && !(random_stalls && $urandom_range(0, 3) == 0)) begin
        template_command_valid <= 1'b1;
        template_command       <= template_command_queue[0];
      end
    end
  end

  // Configuration reads come back in command order
  always @(posedge clk) begin
    if (!reset && class_read_valid) begin
      if (class_read_expected.size() == 0) begin
        fail("unexpected class read");
      end else if (class_read_data !== class_read_expected.pop_front()) begin
        fail($sformatf("class read returned %h", class_read_data));
      end
    end
    if (!reset && template_read_valid) begin
      if (template_read_expected.size() == 0) begin
        fail("unexpected template read");
      end else if (template_read_data !== template_read_expected.pop_front()) begin
        fail($sformatf("template read returned %h", template_read_data));
      end
    end
  end

  // Results: compare with the model. Every Geneve tunnel hit holds an area. The output stage copies
  // the area when it takes the result and releases it then, or a while later.
  int         release_countdown [3];
  int         release_delay;
  logic [2:0] late_release;
  logic       release_now;
  logic       head_holds_area;

  always @(negedge clk) begin
    head_holds_area = result_queue.size() > 0 && result_queue[0].kind == KIND_GENEVE &&
                      result_queue[0].tunnel.hit;
  end

  assign release_now  = result_valid & result_ready & head_holds_area & (release_delay == 0);
  assign area_release = late_release | ({2'd0, release_now} << result.area_select);

  always @(posedge clk) begin
    Packet       p;
    logic [31:0] word;
    logic [WINDOW_WORDS*32-1:0] area;
    if (reset) begin
      result_ready         <= 1'b0;
      late_release         <= '0;
      release_countdown[0] = -1;
      release_countdown[1] = -1;
      release_countdown[2] = -1;
      release_delay        = 0;
    end else begin
      late_release <= '0;
      for (int a = 0; a < 3; a++) begin
        if (release_countdown[a] == 1) begin
          late_release[a] <= 1'b1;
        end
        if (release_countdown[a] >= 0) begin
          release_countdown[a]--;
        end
      end
      if (result_valid && result_ready) begin
        p = result_queue.pop_front();
        packets_checked++;
        result_cycles.push_back(cycle);
        if (cycle - start_cycle[p.number] > latency_max && p.label == "four options") begin
          latency_max = cycle - start_cycle[p.number];
        end
        if (result.punt !== p.expected.punt || result.reason !== p.expected.reason ||
            result.changed !== p.expected.changed) begin
          fail($sformatf("packet %0d (%s): punt %b reason %0d changed %b, expected %b %0d %b",
                         p.number, p.label, result.punt, result.reason, result.changed,
                         p.expected.punt, p.expected.reason, p.expected.changed));
        end else if (p.check_built &&
                     (result.new_length !== p.expected.new_length ||
                      result.critical !== p.expected.critical ||
                      result.old_sum !== p.expected.old_sum || result.new_sum !== p.expected.new_sum)) begin
          fail($sformatf("packet %0d (%s): length %0d critical %b sums %h %h, expected %0d %b %h %h",
                         p.number, p.label, result.new_length, result.critical, result.old_sum,
                         result.new_sum, p.expected.new_length, p.expected.critical,
                         p.expected.old_sum, p.expected.new_sum));
        end else if (!p.check_built && !p.expected.punt &&
                     (result.new_length !== 6'd0 || result.critical !== 1'b0 ||
                                        result.old_sum !== 16'd0 || result.new_sum !== 16'd0)) begin
          fail($sformatf("packet %0d (%s): fields of a packet without a new area are not zero",
                         p.number, p.label));
        end
        if (p.kind == KIND_GENEVE && p.tunnel.hit) begin
          if (release_delay > 0) begin
            release_countdown[result.area_select] = release_delay;
          end
          release_delay = $urandom_range(0, release_delay_max);
        end
        if (p.check_built && p.expected.changed && result.changed) begin
          case (result.area_select)
            2'd0:    area = finished_area_0;
            2'd1:    area = finished_area_1;
            default: area = finished_area_2;
          endcase
          for (int x = 0; x < p.new_area.size(); x++) begin
            word = area[WINDOW_WORDS*32-1-32*x -: 32];
            if (word !== p.new_area[x]) begin
              fail($sformatf("packet %0d (%s): area word %0d is %h, expected %h", p.number,
                             p.label, x, word, p.new_area[x]));
              break;
            end
          end
        end
      end
      result_ready <= !random_ready || $urandom_range(0, 3) != 0;
    end
  end

  // Phases

  task automatic clear_tables();
    for (int i = 0; i < 256; i++) begin
      table_clear.active <= 1'b1;
      table_clear.index  <= 8'(i);
      @(posedge clk);
    end
    table_clear <= '0;
    @(posedge clk);
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < 256; i++) begin
        model_class[w][i] = '0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      model_template[i] = '0;
    end
  endtask

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || result_queue.size() > 0 || !idle) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    $display("phase %s done at cycle %0d: %0d packets checked, %0d errors", phase, cycle, packets_checked,
             errors);
  endtask

  initial begin
    int first;
    int gaps;
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    table_clear      = '0;
    random_stalls    = 1'b0;
    random_ready     = 1'b0;
    release_delay_max = 0;
    latency_max      = 0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    clear_tables();
    configure_tables();
    drain("configuration");

    $display("strip masks: every mask of eight options, kept or rewritten otherwise");
    strip_masks(4);
    drain("strip masks");

    $display("four-option headers, every option rewritten, two inserts, back to back");
    first = result_cycles.size();
    latency_max = 0;
    four_option_headers(64, 1'b1);
    drain("four-option headers");
    gaps = result_cycles[result_cycles.size()-1] - result_cycles[first+16];
    $display("four-option headers: %0d cycles for %0d results after the first 16, latency at most %0d",
             gaps, result_cycles.size() - first - 17, latency_max);
    if (gaps > 4 * (result_cycles.size() - first - 17)) begin
      fail($sformatf("four-option headers took %0d cycles for %0d packets",
                     gaps, result_cycles.size() - first - 17));
    end
    if (latency_max > 16) begin
      fail($sformatf("four-option header result at cycle %0d", latency_max));
    end

    $display("random traffic with stalls, backpressure and late area release");
    random_stalls     = 1'b1;
    random_ready      = 1'b1;
    release_delay_max = 12;
    random_traffic(test == "long" ? 20000 : 3000);
    drain("random traffic");

    $display("strips %0d, rewrites %0d, inserts %0d, punts by reason %0d %0d %0d %0d %0d %0d",
             strips_seen, rewrites_seen, inserts_seen, punts_seen[1], punts_seen[2], punts_seen[3],
             punts_seen[4], punts_seen[5], punts_seen[6]);
    if (send_queue.size() > 0 || result_queue.size() > 0) begin
      fail($sformatf("%0d packets not sent, %0d results missing", send_queue.size(), result_queue.size()));
    end
    if (class_read_expected.size() > 0 || template_read_expected.size() > 0) begin
      fail("configuration reads missing");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
