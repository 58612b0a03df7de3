VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 11340 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 5000 5670 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 15000 5670 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2520 ) N ;
    - b[0] + NET b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 5460 ) N ;
    - b[1] + NET b[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 8400 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 19800 5460 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 20160 * )
      NEW Metal5 2200 + SHAPE STRIPE ( 5000 670 ) ( * 10670 ) ;
    - VSS ( * VSS )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20160 * )
      NEW Metal5 2200 + SHAPE STRIPE ( 15000 670 ) ( * 10670 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( u_gate A1 )
      + ROUTED Metal3 ( 0 2520 ) ( 9600 * ) ;
    - b[0] ( PIN b[0] ) ( u_gate A2 )
      + ROUTED Metal3 ( 0 5460 ) ( 9600 * ) ;
    - b[1] ( PIN b[1] ) ( u_gate B1 )
      + ROUTED Metal3 ( 0 8400 ) ( 9600 * ) ;
    - y ( PIN y ) ( u_gate Y )
      + ROUTED Metal3 ( 10560 5460 ) ( 20160 * ) ;
END NETS
END DESIGN
