VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 2160 ) ;
COMPONENTS 10 ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - spare_g0_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_g0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - spare_g0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - spare_g0_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - spare_g1_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_g1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 4482 1080 ) N ;
    - spare_g1_inv_0 INVx2_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
    - spare_g1_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - data_a + NET data_a + DIRECTION INPUT + USE SIGNAL ;
    - data_b + NET data_b + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) ( spare_g1_nand2_0 B ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ( spare_g0_sdfh_0 CLK ) + USE SIGNAL ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) + USE CLOCK ;
    - data_a ( PIN data_a ) ( u_logic A ) + USE SIGNAL ;
    - data_b ( PIN data_b ) ( u_logic B ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_logic Y ) + USE SIGNAL ;
    - spare_g0_tie ( spare_g0_tielo_0 L ) ( spare_g0_nand2_0 A ) ( spare_g0_nand2_0 B ) ( spare_g0_inv_0 A )
      ( spare_g0_sdfh_0 D ) ( spare_g0_sdfh_0 SE ) ( spare_g0_sdfh_0 SI ) + USE SIGNAL ;
    - spare_g1_tie ( spare_g1_tielo_0 L ) ( spare_g1_nand2_0 A ) ( spare_g1_inv_0 A )
      ( spare_g1_sdfh_0 D ) ( spare_g1_sdfh_0 SE ) ( spare_g1_sdfh_0 SI ) ( spare_g1_sdfh_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
