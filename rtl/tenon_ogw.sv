// Tenon-OGW overlay gateway

module tenon_ogw (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hin_valid,
  output logic         hin_ready,
  input  logic [255:0] hin_data,
  input  logic         hin_last,
  input  logic [4:0]   hin_empty,
  input  logic [63:0]  hin_meta,

  output logic         hout_valid,
  input  logic         hout_ready,
  output logic [255:0] hout_data,
  output logic         hout_last,
  output logic [4:0]   hout_empty,
  output logic [63:0]  hout_meta,

  output logic         punt_valid,
  output logic [63:0]  punt_data,
  output logic         punt_last,
  input  logic         punt_credit,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  import ogw_pkg::*;

  // Reset and test control
  logic                            reset;
  logic                            reset_n;
  logic                            tap_scan_mode;
  logic                            scan_mode_synchronized;
  logic                            scan_mode;
  logic                            run_request;
  logic [MACRO_COUNT-1:0]          run_mask;
  logic                            run_done;
  logic                            run_aborted;
  logic [MACRO_COUNT-1:0]          run_fail;
  logic [MACRO_COUNT-1:0][7:0]     run_first_fail_address;
  logic                            bist_hold_input;
  logic                            pipeline_empty;
  bist_command_t                   controller_command;
  logic                            bist_active;
  bist_command_t                   bist_command;
  logic [MACRO_COUNT-1:0]          bist_select;
  bist_status_t [MACRO_COUNT-1:0]  bist_status;
  logic                            table_init_start;
  logic                            table_init_busy;
  table_clear_t                    table_clear;

  // Input and beat stream
  logic                            input_ready;
  logic                            beat_valid;
  beat_t                           beat;
  logic [5:0]                      beat_address;
  logic [63:0]                     packet_meta;
  logic [5:0]                      packet_address;
  logic                            window_available;

  // Tokens
  logic                            tunnel_parse_valid;
  parse_t                          tunnel_parse;
  logic                            tunnel_parse_ready;
  logic                            option_parse_valid;
  parse_t                          option_parse;
  logic                            option_parse_ready;
  logic                            descriptor_valid;
  descriptor_t                     descriptor;
  logic                            descriptor_ready;
  logic                            option_tunnel_valid;
  tunnel_t                         option_tunnel;
  logic                            option_tunnel_ready;
  logic                            output_tunnel_valid;
  tunnel_t                         output_tunnel;
  logic                            output_tunnel_ready;
  logic                            result_valid;
  option_result_t                  result;
  logic                            result_ready;
  logic [WINDOW_WORDS*32-1:0]      finished_area_0;
  logic [WINDOW_WORDS*32-1:0]      finished_area_1;
  logic [WINDOW_WORDS*32-1:0]      finished_area_2;
  logic [2:0]                      area_release;

  // Header buffer
  logic                            buffer_read_enable;
  logic [5:0]                      buffer_read_address;
  logic [255:0]                    buffer_read_data;
  logic                            buffer_release_valid;
  logic [3:0]                      buffer_release_beats;

  // Configuration
  logic                            config_ready;
  logic                            tunnel_command_valid;
  config_command_t                 tunnel_command;
  logic                            tunnel_command_ready;
  logic                            tunnel_read_valid;
  logic [127:0]                    tunnel_read_data;
  logic                            class_command_valid;
  config_command_t                 class_command;
  logic                            class_command_ready;
  logic                            class_read_valid;
  logic [127:0]                    class_read_data;
  logic                            template_command_valid;
  config_command_t                 template_command;
  logic                            template_command_ready;
  logic                            template_read_valid;
  logic [127:0]                    template_read_data;
  logic                            reply_valid;
  logic [4:0]                      reply_flits;
  logic [4:0]                      reply_select;
  logic [63:0]                     reply_flit;
  logic                            reply_release;

  // Output and punt
  logic                            output_hout_valid;
  logic                            punt_header_valid;
  logic [7:0]                      punt_header_reason;
  logic [3:0]                      punt_header_beats;
  logic [4:0]                      punt_header_empty;
  logic [63:0]                     punt_header_meta;
  logic                            punt_header_ready;
  logic                            punt_write_valid;
  logic [2:0]                      punt_write_beat;
  logic [255:0]                    punt_write_data;
  logic                            punt_write_last;
  logic                            punt_reply_valid;
  logic                            punt_reply_ready;
  logic                            punt_flit_valid;

  // Unit idles
  logic                            input_idle;
  logic                            parser_idle;
  logic                            tunnel_idle;
  logic                            option_idle;
  logic                            output_idle;
  logic                            punt_idle;
  logic                            config_idle;

  // Synchronize the core reset
  ogw_reset_synchronizer u_reset_synchronizer (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n),
    .reset   (reset)
  );

  // Gate the port handshakes with the asynchronously asserted reset
  assign hin_ready = input_ready & reset_n;
  assign hout_valid = output_hout_valid & reset_n;
  assign punt_valid = punt_flit_valid & reset_n;

  // Tie the scan outputs, which are stitched in the layout
  assign scan_out = 16'd0;

  // Test access port
  ogw_tap u_tap (
    .tck                    (tck),
    .tms                    (tms),
    .tdi                    (tdi),
    .trst_n                 (trst_n),
    .tdo                    (tdo),
    .scan_mode              (tap_scan_mode),
    .run_request            (run_request),
    .run_mask               (run_mask),
    .run_done               (run_done),
    .run_aborted            (run_aborted),
    .run_fail               (run_fail),
    .run_first_fail_address (run_first_fail_address)
  );

  // Bring the scan mode to the core clock
  // The mode constraints set case analysis on the buffer output, so its name and pins are fixed.
  ogw_synchronizer #(
    .WIDTH (1)
  ) u_scan_mode_synchronizer (
    .clk      (clk),
    .data_in  (tap_scan_mode),
    .data_out (scan_mode_synchronized)
  );

  BUFx4_ASAP7_75t_R u_scan_mode_buffer (
    .A (scan_mode_synchronized),
    .Y (scan_mode)
  );

  // Run the memory test
  ogw_bist_controller u_bist_controller (
    .clk                    (clk),
    .reset                  (reset),
    .run_request            (run_request),
    .run_mask               (run_mask),
    .run_done               (run_done),
    .run_aborted            (run_aborted),
    .run_fail               (run_fail),
    .run_first_fail_address (run_first_fail_address),
    .bist_hold_input        (bist_hold_input),
    .pipeline_empty         (pipeline_empty),
    .bist_command           (controller_command),
    .bist_select            (bist_select),
    .bist_status            (bist_status),
    .table_init_start       (table_init_start),
    .table_init_busy        (table_init_busy)
  );

  // Broadcast the BIST selection through the case-analysis buffer
  BUFx4_ASAP7_75t_R u_bist_active_buffer (
    .A (controller_command.active),
    .Y (bist_active)
  );

  always_comb begin
    bist_command = controller_command;
    bist_command.active = bist_active;
  end

  assign pipeline_empty = input_idle & parser_idle & tunnel_idle & option_idle & output_idle & punt_idle & config_idle;

  // Clear the tables after reset and after BIST
  ogw_table_init u_table_init (
    .clk         (clk),
    .reset       (reset),
    .start       (table_init_start),
    .table_clear (table_clear),
    .busy        (table_init_busy)
  );

  // Header input
  ogw_input u_input (
    .clk              (clk),
    .reset            (reset),
    .hin_valid        (hin_valid),
    .hin_ready        (input_ready),
    .hin_data         (hin_data),
    .hin_last         (hin_last),
    .hin_empty        (hin_empty),
    .hin_meta         (hin_meta),
    .window_available (window_available),
    .config_ready     (config_ready),
    .bist_hold        (bist_hold_input),
    .table_init_busy  (table_init_busy),
    .release_valid    (buffer_release_valid),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .beat_address     (beat_address),
    .packet_meta      (packet_meta),
    .packet_address   (packet_address),
    .idle             (input_idle)
  );

  // Header buffer, macros 8 to 11
  ogw_header_buffer u_header_buffer (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (beat_valid),
    .write_address (beat_address),
    .write_data    (beat.data),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .release_valid (buffer_release_valid),
    .release_beats (buffer_release_beats),
    .scan_mode     (scan_mode),
    .bist_command  (bist_command),
    .bist_select   (bist_select[MACRO_BUFFER_0 +: 4]),
    .bist_status   (bist_status[MACRO_BUFFER_0 +: 4])
  );

  // Parser
  ogw_parser u_parser (
    .clk                (clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat               (beat),
    .packet_meta        (packet_meta),
    .packet_address     (packet_address),
    .tunnel_parse_valid (tunnel_parse_valid),
    .tunnel_parse       (tunnel_parse),
    .tunnel_parse_ready (tunnel_parse_ready),
    .option_parse_valid (option_parse_valid),
    .option_parse       (option_parse),
    .option_parse_ready (option_parse_ready),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_ready   (descriptor_ready),
    .idle               (parser_idle)
  );

  // Tunnel lookup, macros 0 to 3
  ogw_tunnel_lookup u_tunnel_lookup (
    .clk                 (clk),
    .reset               (reset),
    .parse_valid         (tunnel_parse_valid),
    .parse               (tunnel_parse),
    .parse_ready         (tunnel_parse_ready),
    .command_valid       (tunnel_command_valid),
    .command             (tunnel_command),
    .command_ready       (tunnel_command_ready),
    .read_valid          (tunnel_read_valid),
    .read_data           (tunnel_read_data),
    .table_clear         (table_clear),
    .option_tunnel_valid (option_tunnel_valid),
    .option_tunnel       (option_tunnel),
    .option_tunnel_ready (option_tunnel_ready),
    .output_tunnel_valid (output_tunnel_valid),
    .output_tunnel       (output_tunnel),
    .output_tunnel_ready (output_tunnel_ready),
    .scan_mode           (scan_mode),
    .bist_command        (bist_command),
    .bist_select         (bist_select[MACRO_TUNNEL_0 +: 4]),
    .bist_status         (bist_status[MACRO_TUNNEL_0 +: 4]),
    .idle                (tunnel_idle)
  );

  // Option engine, macros 4 to 7
  ogw_option_engine u_option_engine (
    .clk                    (clk),
    .reset                  (reset),
    .beat_valid             (beat_valid),
    .beat                   (beat),
    .window_available       (window_available),
    .parse_valid            (option_parse_valid),
    .parse                  (option_parse),
    .parse_ready            (option_parse_ready),
    .tunnel_valid           (option_tunnel_valid),
    .tunnel                 (option_tunnel),
    .tunnel_ready           (option_tunnel_ready),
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
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .bist_command           (bist_command),
    .bist_select            (bist_select[MACRO_CLASS_0 +: 4]),
    .bist_status            (bist_status[MACRO_CLASS_0 +: 4]),
    .idle                   (option_idle)
  );

  // Output stage
  ogw_output u_output (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .descriptor_valid     (descriptor_valid),
    .descriptor           (descriptor),
    .descriptor_ready     (descriptor_ready),
    .tunnel_valid         (output_tunnel_valid),
    .tunnel               (output_tunnel),
    .tunnel_ready         (output_tunnel_ready),
    .result_valid         (result_valid),
    .result               (result),
    .result_ready         (result_ready),
    .finished_area_0      (finished_area_0),
    .finished_area_1      (finished_area_1),
    .finished_area_2      (finished_area_2),
    .area_release         (area_release),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_release_valid (buffer_release_valid),
    .buffer_release_beats (buffer_release_beats),
    .hout_valid           (output_hout_valid),
    .hout_ready           (hout_ready),
    .hout_data            (hout_data),
    .hout_last            (hout_last),
    .hout_empty           (hout_empty),
    .hout_meta            (hout_meta),
    .punt_header_valid    (punt_header_valid),
    .punt_header_reason   (punt_header_reason),
    .punt_header_beats    (punt_header_beats),
    .punt_header_empty    (punt_header_empty),
    .punt_header_meta     (punt_header_meta),
    .punt_header_ready    (punt_header_ready),
    .punt_write_valid     (punt_write_valid),
    .punt_write_beat      (punt_write_beat),
    .punt_write_data      (punt_write_data),
    .punt_write_last      (punt_write_last),
    .punt_reply_valid     (punt_reply_valid),
    .punt_reply_ready     (punt_reply_ready),
    .idle                 (output_idle)
  );

  // Punt port
  ogw_punt u_punt (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .header_valid        (punt_header_valid),
    .header_reason       (punt_header_reason),
    .header_beats        (punt_header_beats),
    .header_empty        (punt_header_empty),
    .header_meta         (punt_header_meta),
    .header_ready        (punt_header_ready),
    .write_valid         (punt_write_valid),
    .write_beat          (punt_write_beat),
    .write_data          (punt_write_data),
    .write_last          (punt_write_last),
    .reply_request_valid (punt_reply_valid),
    .reply_request_ready (punt_reply_ready),
    .reply_valid         (reply_valid),
    .reply_flits         (reply_flits),
    .reply_select        (reply_select),
    .reply_flit          (reply_flit),
    .reply_release       (reply_release),
    .punt_valid          (punt_flit_valid),
    .punt_data           (punt_data),
    .punt_last           (punt_last),
    .punt_credit         (punt_credit),
    .idle                (punt_idle)
  );

  // Configuration
  ogw_config u_config (
    .clk                    (clk),
    .reset                  (reset),
    .beat_valid             (beat_valid),
    .beat                   (beat),
    .ready                  (config_ready),
    .tunnel_command_valid   (tunnel_command_valid),
    .tunnel_command         (tunnel_command),
    .tunnel_command_ready   (tunnel_command_ready),
    .tunnel_read_valid      (tunnel_read_valid),
    .tunnel_read_data       (tunnel_read_data),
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
    .reply_valid            (reply_valid),
    .reply_flits            (reply_flits),
    .reply_select           (reply_select),
    .reply_flit             (reply_flit),
    .reply_release          (reply_release),
    .idle                   (config_idle)
  );

endmodule
