# Every partition scan port wired straight, except three buffered paths
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upam_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 11 ;
    - u_part0 upam_part + FIXED ( 0 20000 ) N ;
    - u_part1 upam_part + FIXED ( 100000 20000 ) N ;
    - u_part2 upam_part + FIXED ( 200000 20000 ) FN ;
    - u_part3 upam_part + FIXED ( 300000 20000 ) FN ;
    - input1 sg13g2_buf_2 + PLACED ( 12000 3780 ) N ;
    - rebuffer1 sg13g2_inv_4 + PLACED ( 220000 3780 ) N ;
    - rebuffer2 sg13g2_inv_2 + PLACED ( 224000 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 228000 3780 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 88000 3780 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 14000 3780 ) N ;
    - edge_diode_1 sg13g2_antennanp + PLACED ( 90000 3780 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 10000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 30000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 50000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 70000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 90000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 110000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 130000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 150000 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 170000 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 190000 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 210000 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 230000 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 250000 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 270000 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 290000 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 310000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 20000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 40000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 60000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 80000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 100000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 120000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 140000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 160000 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 180000 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 200000 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 220000 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 240000 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 260000 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 280000 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 300000 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + FIXED ( 320000 360 ) N ;
END PINS
NETS 37 ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 30000 0 ) ( * 20000 ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 50000 0 ) ( * 20000 ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 70000 0 ) ( * 20000 ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part1 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 90000 0 ) ( * 20000 ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_part1 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 110000 0 ) ( * 20000 ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_part1 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 130000 0 ) ( * 20000 ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_part1 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 150000 0 ) ( * 20000 ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_part2 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 170000 0 ) ( * 20000 ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_part2 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 210000 0 ) ( * 20000 ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_part2 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 230000 0 ) ( * 20000 ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_part3 scan_in[0] ) + USE SIGNAL + ROUTED Metal2 ( 250000 0 ) ( * 20000 ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_part3 scan_in[1] ) + USE SIGNAL + ROUTED Metal2 ( 270000 0 ) ( * 20000 ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_part3 scan_in[2] ) + USE SIGNAL + ROUTED Metal2 ( 290000 0 ) ( * 20000 ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_part3 scan_in[3] ) + USE SIGNAL + ROUTED Metal2 ( 310000 0 ) ( * 20000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_part0 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 20000 0 ) ( * 20000 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_part0 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 40000 0 ) ( * 20000 ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_part0 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 60000 0 ) ( * 20000 ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_part1 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 100000 0 ) ( * 20000 ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_part1 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 120000 0 ) ( * 20000 ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_part1 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 140000 0 ) ( * 20000 ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_part1 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 160000 0 ) ( * 20000 ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_part2 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 180000 0 ) ( * 20000 ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_part2 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 200000 0 ) ( * 20000 ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_part2 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 220000 0 ) ( * 20000 ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_part2 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 240000 0 ) ( * 20000 ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_part3 scan_out[0] ) + USE SIGNAL + ROUTED Metal2 ( 260000 0 ) ( * 20000 ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_part3 scan_out[1] ) + USE SIGNAL + ROUTED Metal2 ( 280000 0 ) ( * 20000 ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_part3 scan_out[2] ) + USE SIGNAL + ROUTED Metal2 ( 300000 0 ) ( * 20000 ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_part3 scan_out[3] ) + USE SIGNAL + ROUTED Metal2 ( 320000 0 ) ( * 20000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 0 ) ( * 3780 )
      NEW Metal3 ( 10000 3780 ) ( 12400 * )
      NEW Metal2 ( 10000 3780 ) Via2_YX
      NEW Metal2 ( 12400 3780 ) Via2_YX ;
    - net1 ( input1 X ) ( ANTENNA_1 A ) ( u_part0 scan_in[0] ) + USE SIGNAL
      + ROUTED Metal3 ( 13200 4200 ) RECT ( -100 45 100 565 )
      NEW Metal2 ( 13200 4200 ) ( * 20000 )
      NEW Metal2 ( 14200 4200 ) ( 13200 * )
      NEW Metal1 ( 13200 4200 ) Via1_XY ;
    - scan_in\[9\] ( PIN scan_in\[9\] ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 190000 0 ) ( * 3780 ) Via2_YX ( 220000 * )
      NEW Metal1 ( 220000 3780 ) Via1_XY ;
    - net2 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL
      + ROUTED Metal1 ( 220800 3780 ) ( 224000 * ) ;
    - net3 ( rebuffer2 Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 224800 3780 ) ( 228000 * ) ;
    - net4 ( hold1 X ) ( u_part2 scan_in\[1\] ) + USE SIGNAL
      + ROUTED Metal2 ( 230000 3780 ) ( * 8000 ) ( 210000 * ) ( * 20000 ) ;
    - scan_out\[3\] ( PIN scan_out\[3\] ) ( output1 X ) + USE SIGNAL
      + ROUTED Metal2 ( 80000 0 ) ( * 3780 )
      NEW Metal3 ( 80000 3780 ) ( 89000 * ) ;
    - net5 ( u_part0 scan_out\[3\] ) ( output1 A )
      ( edge_diode_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 88400 3780 ) ( * 20000 ) ;
END NETS
END DESIGN
