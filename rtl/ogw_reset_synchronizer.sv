// Reset synchronizer

module ogw_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic reset
);

  logic first_stage;

  // Assert at once, release after two edges of clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

  assign reset = ~reset_n;

endmodule
