// Table clear sequencer

module ogw_table_init (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  output ogw_pkg::table_clear_t table_clear,
  output logic                  busy
);

  logic       active;
  logic [7:0] index;

  // Sweep every index once after reset and on each start
  // Reset holds index 0 pending, so the sweep begins in the first cycle after release.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      active <= 1'b1;
      index <= 8'd0;
    end else if (active) begin
      index <= index + 8'd1;
      if (index == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  // Keep the macros idle through reset
  // The class ways and template copies take their enables straight from the clear, so a clear left active in reset
  // would write index 0 on every edge.
  assign table_clear.active = active & ~reset;
  assign table_clear.index = index;

  // Report busy from the start pulse on, so the requester never sees a gap
  assign busy = active | start;

endmodule
