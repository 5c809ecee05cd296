VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 12 ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
END COMPONENTS
END DESIGN
