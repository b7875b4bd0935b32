VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snipefly_tob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 34 ;
    - spare_00_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 14040 14040 ) N ;
    - spare_00_00_inv0 INVx2_ASAP7_75t_L + FIXED ( 14202 14040 ) N ;
    - spare_00_00_inv1 INVx2_ASAP7_75t_L + FIXED ( 14418 14040 ) N ;
    - spare_00_00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 14634 14040 ) N ;
    - spare_00_00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 14958 14040 ) N ;
    - spare_00_00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 15282 14040 ) N ;
    - spare_00_00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 15606 14040 ) N ;
    - spare_00_00_and AND2x2_ASAP7_75t_L + FIXED ( 15930 14040 ) N ;
    - spare_00_00_or OR2x2_ASAP7_75t_L + FIXED ( 16254 14040 ) N ;
    - spare_00_00_ao22 AO22x1_ASAP7_75t_L + FIXED ( 16578 14040 ) N ;
    - spare_00_00_oa21 OA21x2_ASAP7_75t_L + FIXED ( 17064 14040 ) N ;
    - spare_00_00_buf0 BUFx4f_ASAP7_75t_L + FIXED ( 17442 14040 ) N ;
    - spare_00_00_buf1 BUFx4f_ASAP7_75t_L + FIXED ( 14040 13770 ) FS ;
    - spare_00_00_dff SDFHx1_ASAP7_75t_L + FIXED ( 14472 13770 ) FS ;
    - spare_00_00_icg ICGx2_ASAP7_75t_L + FIXED ( 15822 13770 ) FS ;
    - spare_01_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 44010 14040 ) N ;
    - spare_01_00_inv0 INVx2_ASAP7_75t_L + FIXED ( 44172 14040 ) N ;
    - spare_01_00_inv1 INVx2_ASAP7_75t_L + FIXED ( 44388 14040 ) N ;
    - spare_01_00_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 44604 14040 ) N ;
    - spare_01_00_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 44928 14040 ) N ;
    - spare_01_00_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 45252 14040 ) N ;
    - spare_01_00_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 45576 14040 ) N ;
    - spare_01_00_and AND2x2_ASAP7_75t_L + FIXED ( 45900 14040 ) N ;
    - spare_01_00_or OR2x2_ASAP7_75t_L + FIXED ( 46224 14040 ) N ;
    - spare_01_00_ao22 AO22x1_ASAP7_75t_L + FIXED ( 46548 14040 ) N ;
    - spare_01_00_oa21 OA21x2_ASAP7_75t_L + FIXED ( 47034 14040 ) N ;
    - spare_01_00_buf0 BUFx4f_ASAP7_75t_L + FIXED ( 47412 14040 ) N ;
    - spare_01_00_buf1 BUFx4f_ASAP7_75t_L + FIXED ( 44010 13770 ) FS ;
    - spare_01_00_dff SDFHx1_ASAP7_75t_L + FIXED ( 44442 13770 ) FS ;
    - u0 INVx2_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - u1 NAND2x1_ASAP7_75t_L + PLACED ( 29970 20250 ) N ;
    - u2 BUFx4_ASAP7_75t_L + PLACED ( 55080 27000 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 30240 8100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_00_00_lo ( spare_00_00_tie L ) ( spare_00_00_inv0 A ) ( spare_00_00_inv1 A ) ( spare_00_00_nand0 A ) ( spare_00_00_nand0 B ) ( spare_00_00_nand1 A ) ( spare_00_00_nand1 B ) ( spare_00_00_nor0 A ) ( spare_00_00_nor0 B ) ( spare_00_00_nor1 A ) ( spare_00_00_nor1 B ) ( spare_00_00_and A ) ( spare_00_00_and B ) ( spare_00_00_or A ) ( spare_00_00_or B ) ( spare_00_00_ao22 A1 ) ( spare_00_00_ao22 A2 ) ( spare_00_00_ao22 B1 ) ( spare_00_00_ao22 B2 ) ( spare_00_00_oa21 A1 ) ( spare_00_00_oa21 A2 ) ( spare_00_00_oa21 B ) ( spare_00_00_buf0 A ) ( spare_00_00_buf1 A ) ( spare_00_00_dff CLK ) ( spare_00_00_dff D ) ( spare_00_00_dff SE ) ( spare_00_00_dff SI ) ( spare_00_00_icg ENA ) ( spare_00_00_icg SE ) ( spare_00_00_icg CLK ) + USE SIGNAL ;
    - spare_01_00_lo ( spare_01_00_tie L ) ( spare_01_00_inv0 A ) ( spare_01_00_inv1 A ) ( spare_01_00_nand0 A ) ( spare_01_00_nand0 B ) ( spare_01_00_nand1 A ) ( spare_01_00_nand1 B ) ( spare_01_00_nor0 A ) ( spare_01_00_nor0 B ) ( spare_01_00_nor1 A ) ( spare_01_00_nor1 B ) ( spare_01_00_and A ) ( spare_01_00_and B ) ( spare_01_00_or A ) ( spare_01_00_or B ) ( spare_01_00_ao22 A1 ) ( spare_01_00_ao22 A2 ) ( spare_01_00_ao22 B1 ) ( spare_01_00_ao22 B2 ) ( spare_01_00_oa21 A1 ) ( spare_01_00_oa21 A2 ) ( spare_01_00_oa21 B ) ( spare_01_00_buf0 A ) ( spare_01_00_buf1 A ) ( spare_01_00_dff CLK ) ( spare_01_00_dff D ) ( spare_01_00_dff SE ) ( spare_01_00_dff SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( f0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) + USE SIGNAL ;
    - n0 ( u0 Y ) ( u1 A ) ( f0 D ) + USE SIGNAL ;
    - n1 ( f0 QN ) ( u2 A ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
