// Configuration command decode

module ogw_command_decode (
  input  logic [23:0]  header,
  output logic         tunnel,
  output logic         class_table,
  output logic         template_table
);

  logic [7:0] opcode;
  logic [7:0] table_number;
  logic [7:0] way;
  logic       write;
  logic       known;

  assign opcode = header[23:16];
  assign table_number = header[15:8];
  assign way = header[7:0];

  // Keep writes and reads, drop every other opcode
  assign write = opcode == 8'h01;
  assign known = write | (opcode == 8'h02);

  // Check the table and the way or copy
  // A template write goes to both copies, so its copy field is not checked.
  assign tunnel = known & (table_number == 8'd0) & (way < 8'd4);
  assign class_table = known & (table_number == 8'd1) & (way < 8'd2);
  assign template_table = known & (table_number == 8'd2) & (write | (way < 8'd2));

endmodule
