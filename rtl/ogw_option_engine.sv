// Tenon-OGW option engine

module ogw_option_engine
  import ogw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       beat_valid,
  input  beat_t                      beat,
  output logic                       window_available,

  input  logic                       parse_valid,
  input  parse_t                     parse,
  output logic                       parse_ready,

  input  logic                       tunnel_valid,
  input  tunnel_t                    tunnel,
  output logic                       tunnel_ready,

  output logic                       result_valid,
  output option_result_t             result,
  input  logic                       result_ready,
  output logic [WINDOW_WORDS*32-1:0] finished_area_0,
  output logic [WINDOW_WORDS*32-1:0] finished_area_1,
  output logic [WINDOW_WORDS*32-1:0] finished_area_2,
  input  logic [2:0]                 area_release,

  input  logic                       class_command_valid,
  input  config_command_t            class_command,
  output logic                       class_command_ready,
  output logic                       class_read_valid,
  output logic [127:0]               class_read_data,

  input  logic                       template_command_valid,
  input  config_command_t            template_command,
  output logic                       template_command_ready,
  output logic                       template_read_valid,
  output logic [127:0]               template_read_data,

  input  table_clear_t               table_clear,

  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  bist_command_t              bist_command,
  input  logic [3:0]                 bist_select,
  output bist_status_t [3:0]         bist_status,

  output logic                       idle
);

  // Window to walker and rewriter
  logic [3:0]                 window_loaded;
  logic [1:0]                 walker_select;
  logic [WINDOW_WORDS*32-1:0] walker_view;
  logic [4*WINDOW_WORDS*5-1:0] length_fields;
  logic [WINDOW_WORDS*32-1:0] rewriter_view;
  logic                       window_release;

  // Walker to class lookup
  logic        walk_valid;
  logic        walk_ready;
  logic        walk_last;
  logic        walk_option;
  logic        walk_configuration;
  logic        walk_overrun;
  logic [3:0]  walk_class_commands;
  logic [WINDOW_OFFSET_BITS-1:0] walk_offset;
  logic [5:0]  walk_size;
  logic [OPTION_END_BITS-1:0] walk_end;
  logic [23:0] walk_key;

  // Walker to rewriter
  logic        packet_valid;
  logic        packet_ready;
  logic [1:0]  packet_kind;
  logic        packet_eligible;
  logic [1:0]  packet_reason;
  logic [5:0]  packet_option_length;
  logic [8:0]  packet_length;
  logic [3:0]  packet_template_commands;

  // Class lookup to rewriter
  logic        class_valid;
  logic        class_ready;
  logic        class_last;
  logic        class_option;
  logic        class_configuration;
  logic        class_overrun;
  logic [WINDOW_OFFSET_BITS-1:0] class_offset;
  logic [5:0]  class_size;
  logic [OPTION_END_BITS-1:0] class_end;
  logic        class_strip;
  logic        class_rewrite;
  logic [7:0]  class_template;
  logic        class_critical;
  logic        class_critical_miss;

  logic        window_idle;
  logic        walker_idle;
  logic        class_idle;
  logic        rewriter_idle;

  ogw_window u_window (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .window_available (window_available),
    .window_loaded    (window_loaded),
    .walker_select    (walker_select),
    .walker_view      (walker_view),
    .length_fields    (length_fields),
    .rewriter_view    (rewriter_view),
    .window_release   (window_release),
    .idle             (window_idle)
  );

  ogw_walker u_walker (
    .clk                      (clk),
    .reset                    (reset),
    .parse_valid              (parse_valid),
    .parse                    (parse),
    .parse_ready              (parse_ready),
    .window_loaded            (window_loaded),
    .walker_select            (walker_select),
    .walker_view              (walker_view),
    .length_fields            (length_fields),
    .item_valid               (walk_valid),
    .item_ready               (walk_ready),
    .item_last                (walk_last),
    .item_option              (walk_option),
    .item_configuration       (walk_configuration),
    .item_overrun             (walk_overrun),
    .item_class_commands      (walk_class_commands),
    .item_offset              (walk_offset),
    .item_size                (walk_size),
    .item_end                 (walk_end),
    .item_key                 (walk_key),
    .packet_valid             (packet_valid),
    .packet_ready             (packet_ready),
    .packet_kind              (packet_kind),
    .packet_eligible          (packet_eligible),
    .packet_reason            (packet_reason),
    .packet_option_length     (packet_option_length),
    .packet_length            (packet_length),
    .packet_template_commands (packet_template_commands),
    .idle                     (walker_idle)
  );

  ogw_class_lookup u_class_lookup (
    .clk                  (clk),
    .reset                (reset),
    .scan_mode            (scan_mode),
    .bist_command         (bist_command),
    .bist_select          (bist_select[1:0]),
    .bist_status          (bist_status[1:0]),
    .item_valid           (walk_valid),
    .item_ready           (walk_ready),
    .item_last            (walk_last),
    .item_option          (walk_option),
    .item_configuration   (walk_configuration),
    .item_overrun         (walk_overrun),
    .item_class_commands  (walk_class_commands),
    .item_offset          (walk_offset),
    .item_size            (walk_size),
    .item_end             (walk_end),
    .item_key             (walk_key),
    .class_command_valid  (class_command_valid),
    .class_command        (class_command),
    .class_command_ready  (class_command_ready),
    .class_read_valid     (class_read_valid),
    .class_read_data      (class_read_data),
    .table_clear          (table_clear),
    .result_valid         (class_valid),
    .result_ready         (class_ready),
    .result_last          (class_last),
    .result_option        (class_option),
    .result_configuration (class_configuration),
    .result_overrun       (class_overrun),
    .result_offset        (class_offset),
    .result_size          (class_size),
    .result_end           (class_end),
    .result_strip         (class_strip),
    .result_rewrite       (class_rewrite),
    .result_template      (class_template),
    .result_critical      (class_critical),
    .result_critical_miss (class_critical_miss),
    .idle                 (class_idle)
  );

  ogw_rewriter u_rewriter (
    .clk                      (clk),
    .reset                    (reset),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .bist_command             (bist_command),
    .bist_select              (bist_select[3:2]),
    .bist_status              (bist_status[3:2]),
    .item_valid               (class_valid),
    .item_ready               (class_ready),
    .item_last                (class_last),
    .item_option              (class_option),
    .item_configuration       (class_configuration),
    .item_overrun             (class_overrun),
    .item_offset              (class_offset),
    .item_size                (class_size),
    .item_end                 (class_end),
    .item_strip               (class_strip),
    .item_rewrite             (class_rewrite),
    .item_template            (class_template),
    .item_critical            (class_critical),
    .item_critical_miss       (class_critical_miss),
    .packet_valid             (packet_valid),
    .packet_ready             (packet_ready),
    .packet_kind              (packet_kind),
    .packet_eligible          (packet_eligible),
    .packet_reason            (packet_reason),
    .packet_option_length     (packet_option_length),
    .packet_length            (packet_length),
    .packet_template_commands (packet_template_commands),
    .tunnel_valid             (tunnel_valid),
    .tunnel                   (tunnel),
    .tunnel_ready             (tunnel_ready),
    .template_command_valid   (template_command_valid),
    .template_command         (template_command),
    .template_command_ready   (template_command_ready),
    .template_read_valid      (template_read_valid),
    .template_read_data       (template_read_data),
    .table_clear              (table_clear),
    .rewriter_view            (rewriter_view),
    .window_release           (window_release),
    .result_valid             (result_valid),
    .result                   (result),
    .result_ready             (result_ready),
    .finished_area_0          (finished_area_0),
    .finished_area_1          (finished_area_1),
    .finished_area_2          (finished_area_2),
    .area_release             (area_release),
    .idle                     (rewriter_idle)
  );

  assign idle = window_idle & walker_idle & class_idle & rewriter_idle;

endmodule
