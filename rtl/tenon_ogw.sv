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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  // Body is written with the units

endmodule
