// Black boxes of the equivalence proof: the kit's clock gates in the sizes that synthesis and the clock tree use,
// whose Liberty models Yosys can't read
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
(* blackbox *)
module ICGx3_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
(* blackbox *)
module ICGx3_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
