// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import ogw_fault_pkg::count_read;
  import ogw_fault_pkg::count_write;

  logic [63:0] mem [64];
  int number;

  // Find the macro number for fault injection
  initial begin
    number = ogw_fault_pkg::macro_number($sformatf("%m"));
    if (!(number >= ogw_pkg::MACRO_BUFFER_0 && number < ogw_pkg::MACRO_COUNT)) begin
      $fatal(1, "fakeregfile_64x64 %m: no macro number of this type in the instance path");
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      count_write(number);
    end
  end

  // Read data is held until the next read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(ogw_fault_pkg::apply(number, 8'(raddr_in), 128'(mem[raddr_in])));
      count_read(number);
    end
  end

endmodule
