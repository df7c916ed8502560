# the flop u_far_q lies about 370 um from the farthest cell of its nearest spare group, beyond the partition's reach of 319 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrf_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 450000 15120 ) ;
COMPONENTS 12 ;
    - u_count_q sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_next sg13g2_inv_1 + PLACED ( 0 3780 ) FS ;
    - u_far_q sg13g2_dfrbpq_1 + PLACED ( 430000 0 ) N ;
    - spare_01_nand2_2_1 sg13g2_nand2_2 + PLACED ( 30000 0 ) N ;
    - spare_01_inv_2_1 sg13g2_inv_2 + PLACED ( 30000 3780 ) FS ;
    - spare_01_dfrbp_1_1 sg13g2_dfrbp_1 + PLACED ( 30000 7560 ) N ;
    - spare_01_tielo_1 sg13g2_tielo + PLACED ( 30000 11340 ) FS ;
    - spare_01_tiehi_1 sg13g2_tiehi + PLACED ( 31920 11340 ) FS ;
    - spare_02_nand2_2_1 sg13g2_nand2_2 + PLACED ( 80000 0 ) N ;
    - spare_02_inv_2_1 sg13g2_inv_2 + PLACED ( 80000 3780 ) FS ;
    - spare_02_tielo_1 sg13g2_tielo + PLACED ( 80000 7560 ) N ;
    - spare_02_tiehi_1 sg13g2_tiehi + PLACED ( 81920 7560 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_count_q VDD ) ( u_next VDD ) ( u_far_q VDD ) ( spare_01_nand2_2_1 VDD ) ( spare_01_inv_2_1 VDD )
      ( spare_01_dfrbp_1_1 VDD ) ( spare_01_tielo_1 VDD ) ( spare_01_tiehi_1 VDD ) ( spare_02_nand2_2_1 VDD )
      ( spare_02_inv_2_1 VDD ) ( spare_02_tielo_1 VDD ) ( spare_02_tiehi_1 VDD ) + USE POWER ;
    - VSS ( u_count_q VSS ) ( u_next VSS ) ( u_far_q VSS ) ( spare_01_nand2_2_1 VSS ) ( spare_01_inv_2_1 VSS )
      ( spare_01_dfrbp_1_1 VSS ) ( spare_01_tielo_1 VSS ) ( spare_01_tiehi_1 VSS ) ( spare_02_nand2_2_1 VSS )
      ( spare_02_inv_2_1 VSS ) ( spare_02_tielo_1 VSS ) ( spare_02_tiehi_1 VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk ( u_count_q CLK ) ( u_far_q CLK ) ;
    - rst_n ( u_count_q RESET_B ) ( u_far_q RESET_B ) ;
    - count ( u_count_q Q ) ( u_next A ) ( u_far_q D ) ;
    - count_next ( u_next Y ) ( u_count_q D ) ;
    - far ( u_far_q Q ) ;
    - spare_01_low_1 ( spare_01_tielo_1 L_LO ) ( spare_01_nand2_2_1 A ) ( spare_01_nand2_2_1 B )
      ( spare_01_inv_2_1 A ) ( spare_01_dfrbp_1_1 D ) ( spare_01_dfrbp_1_1 CLK ) ;
    - spare_01_high_1 ( spare_01_tiehi_1 L_HI ) ( spare_01_dfrbp_1_1 RESET_B ) ;
    - spare_02_low_1 ( spare_02_tielo_1 L_LO ) ( spare_02_nand2_2_1 A ) ( spare_02_nand2_2_1 B )
      ( spare_02_inv_2_1 A ) ;
    - spare_02_high_1 ( spare_02_tiehi_1 L_HI ) ;
END NETS
END DESIGN
