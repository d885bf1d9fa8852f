// Header parser

module ogw_parser
  import ogw_pkg::*;
#(
  parameter int TOKEN_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  beat_t        beat,
  input  logic [63:0]  packet_meta,
  input  logic [5:0]   packet_address,

  output logic         tunnel_parse_valid,
  output parse_t       tunnel_parse,
  input  logic         tunnel_parse_ready,

  output logic         option_parse_valid,
  output parse_t       option_parse,
  input  logic         option_parse_ready,

  output logic         descriptor_valid,
  output descriptor_t  descriptor,
  input  logic         descriptor_ready,

  output logic         idle
);

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [15:0] PORT_GPE       = 16'd4790;
  localparam logic [15:0] PORT_GENEVE    = 16'd6081;

  logic         vlan;
  logic         ipv4;
  logic         ipv6;
  logic         port_gpe;
  logic         port_geneve;
  logic [7:0]   tunnel_byte;
  logic [23:0]  vni;
  logic [3:0]   tunnel_commands;
  logic [3:0]   class_commands;
  logic [3:0]   template_commands;

  logic         first_vlan;
  logic [15:0]  first_ethertype;
  logic [7:0]   first_version;
  logic [7:0]   first_protocol;
  logic [13:0]  first_fragment;
  logic [7:0]   first_next_header;
  logic         first_ipv4;
  logic         first_ipv6;
  logic         vlan_now;
  logic         ipv4_now;
  logic         ipv6_now;

  logic [15:0]  beat_port;
  logic [7:0]   beat_tunnel_byte;
  logic [23:0]  beat_vni;
  logic         port_capture;
  logic         tunnel_byte_capture;
  logic         vni_capture;

  logic         port_gpe_now;
  logic         port_geneve_now;
  logic [7:0]   tunnel_byte_now;
  logic [23:0]  vni_now;
  logic [3:0]   tunnel_commands_now;
  logic [3:0]   class_commands_now;
  logic [3:0]   template_commands_now;

  logic         command_tunnel;
  logic         command_class;
  logic         command_template;

  logic [3:0]   beats;
  logic [8:0]   length;
  logic [7:0]   option_start;
  logic [5:0]   option_length;
  logic [8:0]   option_end;
  logic         tunnel_ip;
  logic         long_enough;
  logic         gpe;
  logic         geneve;
  parse_t       parse;
  descriptor_t  token;

  logic [2:0]                          token_read_valid;
  logic [2:0][$bits(descriptor_t)-1:0] token_read_data;
  // verilator lint_off UNUSEDSIGNAL
  descriptor_t                         tunnel_token;
  descriptor_t                         option_token;
  // verilator lint_on UNUSEDSIGNAL

  // Pick a byte or a word of a beat in wire order
  function automatic logic [7:0] beat_byte(input logic [255:0] data, input int position);
    return data[255 - 8 * position -: 8];
  endfunction

  function automatic logic [15:0] beat_word(input logic [255:0] data, input int position);
    return {beat_byte(data, position), beat_byte(data, position + 1)};
  endfunction

  // Take the MF flag and the fragment offset, leaving out the other two flags
  function automatic logic [13:0] fragment(input logic [255:0] data, input int position);
    return data[253 - 8 * position -: 14];
  endfunction

  // Decode the Ethernet and IP headers from beat 0
  assign first_vlan = beat_word(beat.data, 12) == ETHERTYPE_VLAN;
  assign first_ethertype = first_vlan ? beat_word(beat.data, 16) : beat_word(beat.data, 12);
  assign first_version = first_vlan ? beat_byte(beat.data, 18) : beat_byte(beat.data, 14);
  assign first_protocol = first_vlan ? beat_byte(beat.data, 27) : beat_byte(beat.data, 23);
  assign first_fragment = first_vlan ? fragment(beat.data, 24) : fragment(beat.data, 20);
  assign first_next_header = first_vlan ? beat_byte(beat.data, 24) : beat_byte(beat.data, 20);

  assign first_ipv4 = (first_ethertype == ETHERTYPE_IPV4)
                    & (first_version == 8'h45)
                    & (first_protocol == PROTOCOL_UDP)
                    & (first_fragment == 14'd0);
  assign first_ipv6 = (first_ethertype == ETHERTYPE_IPV6)
                    & (first_version[7:4] == 4'd6)
                    & (first_next_header == PROTOCOL_UDP);

  assign vlan_now = beat.first ? first_vlan : vlan;
  assign ipv4_now = beat.first ? first_ipv4 : ipv4;
  assign ipv6_now = beat.first ? first_ipv6 : ipv6;

  // Select the UDP port and tunnel header fields of the later beats
  // IPv4 puts all of them in beat 1, IPv6 puts the tunnel header partly or wholly in beat 2.
  always_comb begin
    case ({ipv6, vlan})
      2'b00: begin
        beat_port = beat_word(beat.data, 4);
        beat_tunnel_byte = beat_byte(beat.data, 10);
        beat_vni = {beat_word(beat.data, 14), beat_byte(beat.data, 16)};
      end
      2'b01: begin
        beat_port = beat_word(beat.data, 8);
        beat_tunnel_byte = beat_byte(beat.data, 14);
        beat_vni = {beat_word(beat.data, 18), beat_byte(beat.data, 20)};
      end
      2'b10: begin
        beat_port = beat_word(beat.data, 24);
        beat_tunnel_byte = beat_byte(beat.data, 30);
        beat_vni = {beat_word(beat.data, 2), beat_byte(beat.data, 4)};
      end
      default: begin
        beat_port = beat_word(beat.data, 28);
        beat_tunnel_byte = beat_byte(beat.data, 2);
        beat_vni = {beat_word(beat.data, 6), beat_byte(beat.data, 8)};
      end
    endcase
  end

  assign port_capture = beat.index == 3'd1;
  assign tunnel_byte_capture = (ipv6 & vlan) ? (beat.index == 3'd2) : (beat.index == 3'd1);
  assign vni_capture = ipv6 ? (beat.index == 3'd2) : (beat.index == 3'd1);

  // Merge the fields of the current beat
  assign port_gpe_now = port_capture ? (beat_port == PORT_GPE) : port_gpe;
  assign port_geneve_now = port_capture ? (beat_port == PORT_GENEVE) : port_geneve;
  assign tunnel_byte_now = tunnel_byte_capture ? beat_tunnel_byte : tunnel_byte;
  assign vni_now = vni_capture ? beat_vni : vni;

  // Count the configuration commands of each table
  ogw_command_decode u_command_decode (
    .header         (beat.data[255:232]),
    .tunnel         (command_tunnel),
    .class_table    (command_class),
    .template_table (command_template)
  );

  assign tunnel_commands_now = (beat.first ? 4'd0 : tunnel_commands) + 4'(command_tunnel);
  assign class_commands_now = (beat.first ? 4'd0 : class_commands) + 4'(command_class);
  assign template_commands_now = (beat.first ? 4'd0 : template_commands) + 4'(command_template);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      vlan <= vlan_now;
      ipv4 <= ipv4_now;
      ipv6 <= ipv6_now;
      port_gpe <= port_gpe_now;
      port_geneve <= port_geneve_now;
      tunnel_byte <= tunnel_byte_now;
      vni <= vni_now;
      tunnel_commands <= tunnel_commands_now;
      class_commands <= class_commands_now;
      template_commands <= template_commands_now;
    end
  end

  // Size the packet and its option area
  assign beats = 4'(beat.index) + 4'd1;
  assign length = {beats, 5'd0} - 9'(beat.empty);
  assign option_start = ipv6_now ? (vlan_now ? 8'd74 : 8'd70) : (vlan_now ? 8'd54 : 8'd50);
  assign option_length = tunnel_byte_now[5:0];
  assign option_end = 9'(option_start) + {1'b0, option_length, 2'b00};

  // Classify the packet
  // The packet must hold the whole tunnel header, which ends where the option area starts.
  assign tunnel_ip = ipv4_now | ipv6_now;
  assign long_enough = length >= 9'(option_start);
  assign gpe = tunnel_ip & port_gpe_now & long_enough;
  assign geneve = tunnel_ip & port_geneve_now & (tunnel_byte_now[7:6] == 2'd0) & long_enough;

  always_comb begin
    parse = '0;
    if (beat.configuration) begin
      parse.kind = KIND_CONFIG;
    end else if (geneve) begin
      parse.kind = KIND_GENEVE;
    end else if (gpe) begin
      parse.kind = KIND_GPE;
    end else begin
      parse.kind = KIND_OTHER;
    end
    parse.ipv6 = ipv6_now;
    parse.vlan = vlan_now;
    parse.beats = beats;
    parse.empty = beat.empty;
    parse.length = length;
    parse.option_start = option_start;
    parse.option_length = option_length;
    parse.vni = vni_now;
    parse.window_overrun = geneve & (option_length > 6'(WINDOW_WORDS));
    parse.header_overrun = geneve & (option_end > length);
    parse.tunnel_commands = tunnel_commands_now;
    parse.class_commands = class_commands_now;
    parse.template_commands = template_commands_now;
  end

  assign token.parse = parse;
  assign token.meta = packet_meta;
  assign token.buffer_address = packet_address;

  // Queue one token per packet for the three readers
  ogw_token_fifo #(
    .WIDTH   ($bits(descriptor_t)),
    .DEPTH   (TOKEN_DEPTH),
    .READERS (3)
  ) u_token_fifo (
    .clk         (clk),
    .reset       (reset),
    .write_valid (beat_valid & beat.last),
    .write_data  (token),
    .read_valid  (token_read_valid),
    .read_ready  ({descriptor_ready, option_parse_ready, tunnel_parse_ready}),
    .read_data   (token_read_data),
    .empty       (idle)
  );

  assign tunnel_token = token_read_data[0];
  assign option_token = token_read_data[1];

  assign tunnel_parse_valid = token_read_valid[0];
  assign tunnel_parse = tunnel_token.parse;
  assign option_parse_valid = token_read_valid[1];
  assign option_parse = option_token.parse;
  assign descriptor_valid = token_read_valid[2];
  assign descriptor = token_read_data[2];

endmodule
