* Deliberately wrong input for check_lvs_netlist against lvs_netlist.def: an inverter
* that the layout lacks, and the buffer's output on its own input net.
.SUBCKT pnie_chip a y VDD VSS
Xu_inv inverted a VDD VSS sg13g2_inv_1
Xu_nand gated inverted a VDD VSS sg13g2_nand2_1
Xu_buf gated gated VDD VSS sg13g2_buf_1
Xu_fill VDD VSS sg13g2_fill_1
Xu_spare spare a VDD VSS sg13g2_inv_1
.ENDS pnie_chip
