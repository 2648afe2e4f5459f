# A routing point of scan_in[0] has lost its second coordinate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upam_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 2 ;
    - u_part0 upam_part + FIXED ( 0 20000 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 12000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 10000 360 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 0 ) ( * 3780 )
      NEW Metal3 ( 10000 3780 ) ( 12400 )
      NEW Metal2 ( 10000 3780 ) Via2_YX ;
    - net1 ( input1 X ) ( u_part0 scan_in[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 13200 4200 ) ( * 20000 ) ;
END NETS
END DESIGN
