// ============================================================================
// tb_delayf.sv : DELAYF model keeps every bit at long delays
// ============================================================================

`timescale 1ps/1ps

module tb_delayf;

  localparam int BIT_PS = 2500;
  localparam int TAP_PS = 25;
  localparam int BITS   = 2000;

  logic data = 1'b0;
  logic move = 1'b0;
  logic delayed;

  DELAYF #(.DEL_VALUE(0)) delay (
    .A (data), .LOADN (1'b1), .MOVE (move), .DIRECTION (1'b0), .Z (delayed), .CFLAG ()
  );

  logic sent [BITS];
  int   errors = 0;

  // Each setting sends random bits and samples the delayed copy in the
  // middle of each bit
  task automatic run_at(input int moves);
    int taps;
    int bad;

    for (int t = 0; t < moves; t++) begin
      #10 move = 1'b1;
      #10 move = 1'b0;
    end
    taps = delay.taps;
    #5000;
    bad = 0;
    fork
      for (int n = 0; n < BITS; n++) begin
        data    = 1'($urandom);
        sent[n] = data;
        #(BIT_PS);
      end
      begin
        #(BIT_PS / 2 + taps * TAP_PS);
        for (int n = 0; n < BITS; n++) begin
          if (delayed !== sent[n]) bad++;
          #(BIT_PS);
        end
      end
    join
    if (bad != 0) $display("FAIL %0d taps: %0d of %0d bits wrong", taps, bad, BITS);
    errors += bad;
  endtask

  // Moves add up to 0, 60 and 127 taps
  initial begin
    run_at(0);
    run_at(60);
    run_at(67);
    if (errors == 0) $display("PASS tb_delayf: 0, 60 and 127 taps, %0d bits each", BITS);
    $finish;
  end

endmodule
