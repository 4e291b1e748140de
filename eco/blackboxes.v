// Black boxes of the equivalence proof: the kit's clock gate, whose Liberty model Yosys can't read
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
