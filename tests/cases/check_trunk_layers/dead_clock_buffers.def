VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dead_clock_buffers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 270 0 ;
COMPONENTS 7 ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
- u_left BUFx4_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_right BUFx4_ASAP7_75t_L + PLACED ( 15120 1080 ) N ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
- u_dead0 BUFx4_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
- u_dead1 BUFx4_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10008 10800 ) S ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_root A )
  + ROUTED M5 ( 10008 10800 ) ( 10008 1800 ) VIA45
    NEW M4 ( 10008 1800 ) ( 9900 1800 ) ;
- clk_trunk ( u_root Y ) ( u_left A ) ( u_right A ) ( u_dead0 A ) ( u_dead1 A )
  + ROUTED M6 ( 3500 1300 ) ( 15300 1300 ) ;
- clk_leaf0 ( u_left Y ) ( u_flop0 CLK )
  + ROUTED M2 ( 1300 1500 ) ( 3500 1500 ) ;
- clk_leaf1 ( u_right Y ) ( u_flop1 CLK )
  + ROUTED M2 ( 15300 1500 ) ( 17500 1500 ) ;
- clk_dead ( u_dead1 Y ) ;
END NETS
END DESIGN
