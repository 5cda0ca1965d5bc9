VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 270 0 ;
COMPONENTS 2 ;
- u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10008 10800 ) S ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK )
  + ROUTED M5 ( 10008 10800 ) ( 10008 1500 ) VIA45
    NEW M6 ( 1300 1500 ) ( 17500 1500 ) ;
END NETS
END DESIGN
