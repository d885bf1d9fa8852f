// Header buffer

module ogw_header_buffer
  import ogw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic [255:0]          write_data,

  input  logic                  read_enable,
  input  logic [5:0]            read_address,
  output logic [255:0]          read_data,

  input  logic                  release_valid,
  input  logic [3:0]            release_beats,

  input  logic                  scan_mode,
  input  bist_command_t         bist_command,
  input  logic [3:0]            bist_select,
  output bist_status_t [3:0]    bist_status
);

  logic [5:0] release_pointer;
  logic [6:0] occupied;
  logic [5:0] read_offset;
  logic       bank_write_enable;

  // Keep the banks' write ports idle in reset
  // Each bank has a read and a write request register, so at the first edge of a reset both could act on their
  // power-up values. Gating the writes with the reset, which is already asserted at that edge, leaves at most the read.
  assign bank_write_enable = write_enable & ~reset;

  // Hold the write data for the banks' read data in scan mode
  logic [255:0] bypass_data;

  ogw_scan_bypass #(
    .WIDTH (256)
  ) u_bypass (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .write       (write_enable),
    .write_data  (write_data),
    .bypass_data (bypass_data)
  );

  // Place the four banks, bank k holding beat bits 255 - 64k down to 192 - 64k
  ogw_regfile_64x64 u_bank_0 (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .scan_mode     (scan_mode),
    .bypass_data   (bypass_data[255:192]),
    .bist_command  (bist_command),
    .bist_select   (bist_select[0]),
    .bist_status   (bist_status[0])
  );

  ogw_regfile_64x64 u_bank_1 (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .scan_mode     (scan_mode),
    .bypass_data   (bypass_data[191:128]),
    .bist_command  (bist_command),
    .bist_select   (bist_select[1]),
    .bist_status   (bist_status[1])
  );

  ogw_regfile_64x64 u_bank_2 (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .scan_mode     (scan_mode),
    .bypass_data   (bypass_data[127:64]),
    .bist_command  (bist_command),
    .bist_select   (bist_select[2]),
    .bist_status   (bist_status[2])
  );

  ogw_regfile_64x64 u_bank_3 (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .scan_mode     (scan_mode),
    .bypass_data   (bypass_data[63:0]),
    .bist_command  (bist_command),
    .bist_select   (bist_select[3]),
    .bist_status   (bist_status[3])
  );

  // Track the occupied part of the ring for the checks below
  always_ff @(posedge clk) begin
    if (reset) begin
      release_pointer <= 6'd0;
      occupied <= 7'd0;
    end else begin
      release_pointer <= release_pointer + (release_valid ? 6'(release_beats) : 6'd0);
      occupied <= occupied + 7'(write_enable) - (release_valid ? 7'(release_beats) : 7'd0);
    end
  end

  assign read_offset = read_address - release_pointer;

  // Check that beats are read only while held and released in order
  always_ff @(posedge clk) begin
    if (!reset) begin
      write_into_free: assert (!write_enable || (occupied < 7'd64) || release_valid);
      read_held_beat: assert (!read_enable || ({1'b0, read_offset} < occupied));
      release_held_beats: assert (!release_valid || (7'(release_beats) <= occupied));
    end
  end

endmodule
