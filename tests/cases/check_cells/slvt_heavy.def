VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 32 BY 1 STEP 270 0 ;
COMPONENTS 10 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
- u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2970 1080 ) N ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 3510 1080 ) N ;
- u_inv1 INVx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
- u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 4050 1080 ) N ;
- u_nor0 NOR2xp33_ASAP7_75t_L + PLACED ( 4590 1080 ) N ;
- u_or0 OR2x2_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
- u_fill FILLER_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
END COMPONENTS
END DESIGN
