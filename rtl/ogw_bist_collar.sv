// BIST collar of one macro

module ogw_bist_collar #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                        clk,

  input  ogw_pkg::bist_command_t      bist_command,
  input  logic                        bist_select,
  output ogw_pkg::bist_status_t       bist_status,

  input  logic                        read_enable,
  input  logic [ADDRESS_WIDTH-1:0]    read_address,
  input  logic                        write_enable,
  input  logic [ADDRESS_WIDTH-1:0]    write_address,
  input  logic [WIDTH-1:0]            write_data,
  input  logic [WIDTH-1:0]            read_data,

  output logic                        macro_read_enable,
  output logic [ADDRESS_WIDTH-1:0]    macro_read_address,
  output logic                        macro_write_enable,
  output logic [ADDRESS_WIDTH-1:0]    macro_write_address,
  output logic [WIDTH-1:0]            macro_write_data
);

  logic                     owned;
  logic                     in_range;
  logic                     bist_read;
  logic                     bist_write;
  logic                     compare_pending;
  logic                     expect_one;
  logic [ADDRESS_WIDTH-1:0] compare_address;
  logic                     mismatch;
  logic                     checked;
  logic [ADDRESS_WIDTH-1:0] checked_address;
  logic                     fail;
  logic [ADDRESS_WIDTH-1:0] first_fail_address;

  // Decode the broadcast operation
  // A shallow macro skips the upper addresses, so the 256-address March stays a March on it.
  assign owned = bist_command.active & bist_select;
  assign in_range = (bist_command.address & ~8'(DEPTH - 1)) == 8'd0;
  assign bist_read = bist_command.enable & ~bist_command.write & in_range;
  assign bist_write = bist_command.enable & bist_command.write & in_range;

  // Select the macro pins
  assign macro_read_enable = owned ? bist_read : read_enable;
  assign macro_read_address = owned ? bist_command.address[ADDRESS_WIDTH-1:0] : read_address;
  assign macro_write_enable = owned ? bist_write : write_enable;
  assign macro_write_address = owned ? bist_command.address[ADDRESS_WIDTH-1:0] : write_address;
  assign macro_write_data = owned ? {WIDTH{bist_command.data_one}} : write_data;

  // Remember each checked read for the next cycle
  always_ff @(posedge clk) begin
    compare_pending <= owned & bist_read & bist_command.compare;
    expect_one <= bist_command.data_one;
    compare_address <= bist_command.address[ADDRESS_WIDTH-1:0];
  end

  // Compare against all ones or all zeros, and register the result
  // The compare of a wide read fills the cycle after the macro's access, so the fail flag and the first failing
  // address take it a cycle later. The table clear that follows a run leaves the status settled long before done.
  always_ff @(posedge clk) begin
    mismatch <= expect_one ? ~(&read_data) : (|read_data);
    checked <= compare_pending;
    checked_address <= compare_address;
  end

  // Keep a sticky fail and the first failing address
  always_ff @(posedge clk) begin
    if (bist_command.clear) begin
      fail <= 1'b0;
      first_fail_address <= '0;
    end else if (checked && mismatch && !fail) begin
      fail <= 1'b1;
      first_fail_address <= checked_address;
    end
  end

  assign bist_status.fail = fail;
  assign bist_status.first_fail_address = 8'(first_fail_address);

endmodule
