# Bad case for scripts/check_floorplan.py: s_axis_tvalid sits on the north edge instead of the west
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfa_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 165000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 115020 164800 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
      + PLACED ( 229800 80028 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
      + PLACED ( 60012 164800 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - mem_req_valid ( PIN mem_req_valid ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
