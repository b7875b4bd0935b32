VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snipefly_tob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
COMPONENTS 28 ;
    - u0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - u1 INVx2_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u2 AO21x1_ASAP7_75t_L + PLACED ( 1512 1350 ) N ;
    - u3 BUFx6f_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - u4 NOR2x1_ASAP7_75t_SL + PLACED ( 1944 1350 ) N ;
    - u5 NAND2x1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - u6 INVx2_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - u7 AO21x1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - u8 BUFx4_ASAP7_75t_SL + PLACED ( 2808 1350 ) N ;
    - u9 NOR2x1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - u10 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - u11 INVx2_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - u12 AO21x1_ASAP7_75t_SL + PLACED ( 3672 1350 ) N ;
    - u13 BUFx4_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - u14 NOR2x1_ASAP7_75t_L + PLACED ( 4104 1350 ) N ;
    - u15 NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u16 INVx2_ASAP7_75t_SL + PLACED ( 4536 1350 ) N ;
    - u17 AO21x1_ASAP7_75t_L + PLACED ( 4752 1080 ) N ;
    - u18 BUFx4_ASAP7_75t_L + PLACED ( 4968 1350 ) N ;
    - u19 NOR2x1_ASAP7_75t_L + PLACED ( 5184 1080 ) N ;
    - u20 NAND2x1_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - u21 INVx2_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
    - u22 AO21x1_ASAP7_75t_L + PLACED ( 5832 1350 ) N ;
    - u23 BUFx4_ASAP7_75t_L + PLACED ( 6048 1080 ) N ;
    - u24 NOR2x1_ASAP7_75t_SL + PLACED ( 6264 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 7200 1350 ) FS ;
END COMPONENTS
END DESIGN
