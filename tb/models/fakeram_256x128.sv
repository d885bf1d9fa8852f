// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import ogw_fault_pkg::count_read;
  import ogw_fault_pkg::count_write;

  logic [127:0] mem [256];
  int number;

  // Find the macro number for fault injection
  initial begin
    number = ogw_fault_pkg::macro_number($sformatf("%m"));
    if (!((number >= ogw_pkg::MACRO_TUNNEL_0 && number < ogw_pkg::MACRO_CLASS_0) ||
          (number >= ogw_pkg::MACRO_TEMPLATE_0 && number < ogw_pkg::MACRO_BUFFER_0))) begin
      $fatal(1, "fakeram_256x128 %m: no macro number of this type in the instance path");
    end
  end

  // Write replaces the word, read data is held until the next read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      count_write(number);
    end
    if (ce_in && !we_in) begin
      rd_out <= ogw_fault_pkg::apply(number, addr_in, mem[addr_in]);
      count_read(number);
    end
  end

endmodule
