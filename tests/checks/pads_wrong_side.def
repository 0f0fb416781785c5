# Deliberately wrong input for check_pads: a ring of six pads in which adc_valid
# stands on the south side instead of the west, and most pads and bond pads are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pnie_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 400320 400680 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_pad_adc_valid sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 400000 0 ) N ;
    - u_pad_vdd_south1 sg13g2_IOPadVdd + FIXED ( 500000 0 ) N ;
    - u_pad_vss_south1 sg13g2_IOPadVss + FIXED ( 600000 0 ) N ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 0 500000 ) FW ;
    - u_pad_dec_clk sg13g2_IOPadOut16mA + FIXED ( 820000 500000 ) W ;
    - IO_BOND_u_pad_adc_valid bondpad_70x70 + FIXED ( 305000 -70000 ) N ;
    - IO_BOND_u_pad_adc_clk bondpad_70x70 + FIXED ( -70000 505000 ) FW ;
END COMPONENTS
PINS 4 ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL ;
    - dec_clk + NET dec_clk + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * vdd ) + USE POWER ;
    - VSS ( * vss ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - adc_valid ( PIN adc_valid ) ( u_pad_adc_valid pad ) ( IO_BOND_u_pad_adc_valid pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE SIGNAL ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) ( IO_BOND_u_pad_adc_clk pad ) + USE SIGNAL ;
    - dec_clk ( PIN dec_clk ) ( u_pad_dec_clk pad ) + USE SIGNAL ;
END NETS
END DESIGN
