// Tenon-OGW end-around-carry carry-save reduction

module ogw_carry_save_reduce #(
  parameter int OPERANDS = 3,
  parameter int OUTPUTS  = 2,
  parameter int WIDTH    = 16
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0]  result
);

  // Operands left after a given number of levels of 3:2 adders
  function automatic int operand_count(int operands_in, int levels);
    int count;
    count = operands_in;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int operands_in, int outputs);
    int levels;
    levels = 0;
    while (operand_count(operands_in, levels) > outputs) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(OPERANDS, OUTPUTS);
  localparam int FINAL = operand_count(OPERANDS, LEVELS);

  // Each level adds three operands into a sum and a carry. The carry out of the top bit has
  // weight 2**WIDTH, which is 1 modulo 2**WIDTH - 1, so it wraps round to bit 0.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = operand_count(OPERANDS, l);
    logic [WIDTH-1:0] operand [COUNT];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < COUNT; i++) begin : g_operand
        assign operand[i] = operands[i];
      end
    end else begin : g_adders
      localparam int PREVIOUS = operand_count(OPERANDS, l - 1);
      localparam int ADDERS = PREVIOUS / 3;

      for (genvar i = 0; i < ADDERS; i++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[l-1].operand[3*i];
        assign b = g_level[l-1].operand[3*i+1];
        assign c = g_level[l-1].operand[3*i+2];
        assign majority = a & b | a & c | b & c;
        assign operand[2*i]   = a ^ b ^ c;
        assign operand[2*i+1] = {majority[WIDTH-2:0], majority[WIDTH-1]};
      end

      for (genvar i = 0; i < PREVIOUS - 3 * ADDERS; i++) begin : g_pass
        assign operand[2*ADDERS+i] = g_level[l-1].operand[3*ADDERS+i];
      end
    end
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_result
    if (i < FINAL) begin : g_operand
      assign result[i] = g_level[LEVELS].operand[i];
    end else begin : g_zero
      assign result[i] = '0;
    end
  end

endmodule
