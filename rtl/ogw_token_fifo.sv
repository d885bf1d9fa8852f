// Token FIFO with independent readers

module ogw_token_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int READERS = 2,
  localparam int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           write_valid,
  input  logic [WIDTH-1:0]               write_data,

  output logic [READERS-1:0]             read_valid,
  input  logic [READERS-1:0]             read_ready,
  output logic [READERS-1:0][WIDTH-1:0]  read_data,

  output logic                           empty
);

  logic [WIDTH-1:0]                        storage [DEPTH];
  logic [POINTER_WIDTH:0]                  write_pointer;
  logic [READERS-1:0][POINTER_WIDTH:0]     read_pointer;
  logic [READERS-1:0]                      reader_full;

  // Store each token
  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer[POINTER_WIDTH-1:0]] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Advance each reader on its own
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[r] <= '0;
      end else if (read_valid[r] && read_ready[r]) begin
        read_pointer[r] <= read_pointer[r] + 1'b1;
      end
    end

    assign read_valid[r] = read_pointer[r] != write_pointer;
    assign read_data[r] = storage[read_pointer[r][POINTER_WIDTH-1:0]];
    assign reader_full[r] = (read_pointer[r] ^ write_pointer) == {1'b1, {POINTER_WIDTH{1'b0}}};
  end

  assign empty = ~|read_valid;

  // The writer bounds the tokens in flight to DEPTH, so a write never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!reset && write_valid) begin
      write_not_full: assert (~|reader_full);
    end
  end

endmodule
