// TAP tasks of the netlist benches

// The including module declares tck, tms, tdi, tdo and tap_bit.
  // Apply one TCK cycle: TMS and TDI change on the falling edge, TDO is read on the rising edge
  task tap_step(input mode_select, input data_in, output data_out);
    begin
      @(negedge tck);
      tms = mode_select;
      tdi = data_in;
      @(posedge tck);
      data_out = tdo;
    end
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task tap_instruction(input [3:0] code);
    integer i;
    begin
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
      for (i = 0; i < 4; i = i + 1) begin
        tap_step(i == 3, code[i], tap_bit);
      end
      tap_step(1'b1, 1'b0, tap_bit);
      tap_step(1'b0, 1'b0, tap_bit);
    end
  endtask
