# Layout for the deliberately wrong netlists of check_lvs_netlist (lvs_netlist_wrong.v
# and lvs_netlist_wrong.cdl): an inverter and a NAND gate into a buffer, and a filler.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pnie_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 20160 20160 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_inv sg13g2_inv_1 + PLACED ( 20160 20160 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 22080 20160 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 24480 20160 ) N ;
    - u_fill sg13g2_fill_1 + PLACED ( 27360 20160 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( u_inv A ) ( u_nand B ) + USE SIGNAL ;
    - inverted ( u_inv Y ) ( u_nand A ) + USE SIGNAL ;
    - gated ( u_nand Y ) ( u_buf A ) + USE SIGNAL ;
    - y ( u_buf X ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
