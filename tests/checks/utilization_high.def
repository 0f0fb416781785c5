# Deliberately wrong input for check_utilization: the spectrum macro and three cells
# in a 240 x 215.46 um core, which is 54.6% used against the target of 51% to 52%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pnie_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 79680 79380 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 79680 291060 N DO 500 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_spectrum RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 79680 168000 ) R0 ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 90240 79380 ) FS ;
    - u_nand sg13g2_nand2_1 + PLACED ( 120000 79380 ) FS ;
    - u_buffer sg13g2_buf_4 + PLACED ( 130080 291060 ) N ;
    - u_decap sg13g2_decap_8 + PLACED ( 140160 291060 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 150240 291060 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
