// Tenon-OGW shared types

package ogw_pkg;

  // Sizing parameter, 96, 128 or 160 bytes; a build sets another depth with the define OGW_OPTION_WINDOW_BYTES
`ifdef OGW_OPTION_WINDOW_BYTES
  parameter int OPTION_WINDOW_BYTES = `OGW_OPTION_WINDOW_BYTES;
`else
  parameter int OPTION_WINDOW_BYTES = 96;
`endif
  parameter int WINDOW_WORDS = OPTION_WINDOW_BYTES / 4;

  // Word offset in the window, and the end of an option, which may lie up to 32 words past the last offset
  parameter int WINDOW_OFFSET_BITS = $clog2(WINDOW_WORDS);
  parameter int OPTION_END_BITS = $clog2(WINDOW_WORDS + 32);

  // Packet kinds
  typedef enum logic [1:0] {
    KIND_OTHER  = 2'd0,
    KIND_GPE    = 2'd1,
    KIND_GENEVE = 2'd2,
    KIND_CONFIG = 2'd3
  } kind_t;

  // Punt reason codes, in priority order (smallest applicable code is reported)
  parameter logic [7:0] REASON_WINDOW_OVERRUN   = 8'd1;
  parameter logic [7:0] REASON_HEADER_OVERRUN   = 8'd2;
  parameter logic [7:0] REASON_OPTION_OVERRUN   = 8'd3;
  parameter logic [7:0] REASON_CRITICAL_UNKNOWN = 8'd4;
  parameter logic [7:0] REASON_AREA_OVERFLOW    = 8'd5;
  parameter logic [7:0] REASON_BEAT_OVERFLOW    = 8'd6;

  // Beat stream from the input stage, one per accepted beat
  typedef struct packed {
    logic         first;
    logic         last;
    logic [2:0]   index;
    logic [4:0]   empty;
    logic         configuration;
    logic [255:0] data;
  } beat_t;

  // Parse result, one per packet, in arrival order
  typedef struct packed {
    kind_t       kind;
    logic        ipv6;
    logic        vlan;
    logic [3:0]  beats;
    logic [4:0]  empty;
    logic [8:0]  length;
    logic [7:0]  option_start;
    logic [5:0]  option_length;
    logic [23:0] vni;
    logic        window_overrun;
    logic        header_overrun;
    logic [3:0]  tunnel_commands;
    logic [3:0]  class_commands;
    logic [3:0]  template_commands;
  } parse_t;

  // Packet descriptor for the output stage, one per packet, in arrival order
  typedef struct packed {
    parse_t      parse;
    logic [63:0] meta;
    logic [5:0]  buffer_address;
  } descriptor_t;

  // Tunnel lookup result, one per packet, in arrival order
  typedef struct packed {
    logic        hit;
    logic        vni_rewrite;
    logic [23:0] new_vni;
    logic        insert0;
    logic [7:0]  insert0_template;
    logic        insert1;
    logic [7:0]  insert1_template;
  } tunnel_t;

  // Option engine result, one per packet, in arrival order
  typedef struct packed {
    logic        punt;
    logic [7:0]  reason;
    logic        changed;
    logic [1:0]  area_select;
    logic [5:0]  new_length;
    logic        critical;
    logic [15:0] old_sum;
    logic [15:0] new_sum;
  } option_result_t;

  // Configuration command for one table
  typedef struct packed {
    logic         write;
    logic [1:0]   way;
    logic [7:0]   index;
    logic [127:0] data;
  } config_command_t;

  // Table clear after reset and BIST
  typedef struct packed {
    logic       active;
    logic [7:0] index;
  } table_clear_t;

  // BIST command, broadcast to every collar
  typedef struct packed {
    logic       active;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic       data_one;
    logic       compare;
    logic       clear;
  } bist_command_t;

  // BIST status of one collar
  typedef struct packed {
    logic       fail;
    logic [7:0] first_fail_address;
  } bist_status_t;

  // Macro numbers in the BIST register
  parameter int MACRO_TUNNEL_0   = 0;
  parameter int MACRO_CLASS_0    = 4;
  parameter int MACRO_TEMPLATE_0 = 6;
  parameter int MACRO_BUFFER_0   = 8;
  parameter int MACRO_COUNT      = 12;

endpackage
