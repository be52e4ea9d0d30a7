// Flop model with inverted output

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
