# Deliberately wrong input for check_fill: a row with two free sites after the
# inverter, a run of six fill sites that would take a decap cell and twelve free
# sites at its end.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pnie_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 10080 N DO 30 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_inv sg13g2_inv_1 + PLACED ( 10080 10080 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 12480 10080 ) N ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 13440 10080 ) N ;
    - FILLER_2 sg13g2_fill_2 + PLACED ( 14400 10080 ) N ;
    - FILLER_3 sg13g2_decap_8 + PLACED ( 15360 10080 ) N ;
END COMPONENTS
END DESIGN
