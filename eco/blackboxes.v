// Black boxes of the equivalence proof: the kit's clock gates in the sizes that synthesis and the clock tree use,
// whose Liberty models Yosys can't read. Every size has the same pins.
`define QRD_ICG_BOX(name) (* blackbox *) module name (input CLK, input ENA, input SE, output GCLK); endmodule

`QRD_ICG_BOX(ICGx1_ASAP7_75t_R)
`QRD_ICG_BOX(ICGx3_ASAP7_75t_L)
`QRD_ICG_BOX(ICGx3_ASAP7_75t_R)
