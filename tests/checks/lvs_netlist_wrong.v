// Deliberately wrong input for check_lvs_netlist against lvs_netlist.def: the buffer has
// another size, the filler is left out, the NAND gate's inputs are swapped and the
// output port is declared an input.
module pnie_chip (a, y, VDD, VSS);
 input a;
 input y;
 inout VDD;
 inout VSS;

 wire inverted;
 wire gated;

 sg13g2_inv_1 u_inv (.A(a), .Y(inverted), .VDD(VDD), .VSS(VSS));
 sg13g2_nand2_1 u_nand (.A(a), .B(inverted), .Y(gated), .VDD(VDD), .VSS(VSS));
 sg13g2_buf_2 u_buf (.A(gated), .X(y), .VDD(VDD), .VSS(VSS));
endmodule
