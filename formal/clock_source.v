// Clock source for the proofs

// toggle the clock on every solver step
module formal_clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
