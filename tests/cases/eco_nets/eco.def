VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - driver sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
    - load sg13g2_a21oi_1 + PLACED ( 40000 10000 ) N ;
    - eco_1 sg13g2_inv_1 + PLACED ( 36000 30000 ) FS ;
    - keep_a sg13g2_buf_1 + PLACED ( 60000 60000 ) N ;
    - keep_b sg13g2_nand2_1 + PLACED ( 80000 60000 ) N ;
    - spare sg13g2_buf_1 + PLACED ( 60000 30000 ) N ;
    - FILLER_0_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 3840 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
END SPECIALNETS
NETS 6 ;
    - data_in ( PIN data_in ) ( driver A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 10000 ) ( 10200 * )
      NEW Metal1 ( 10200 10000 ) Via1_XY ;
    - value\[0\] ( keep_b A ) ( keep_a X ) + USE SIGNAL
      + ROUTED Metal2 ( 80200 60500 ) Via2_YX
      NEW Metal2 ( 60400 60500 ) Via2_YX
      NEW Metal3 ( 80200 60500 40 ) ( 60400 * )
      NEW Metal2 TAPER ( 60400 60500 ) RECT ( -100 0 100 300 ) ;
    - pinned ( driver X ) ( load A ) ( eco_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10600 10000 ) ( * 30200 )
      NEW Metal3 ( 10600 10000 ) ( 40200 * )
      NEW Metal2 ( 10600 30200 ) ( 36200 * )
      NEW Metal2 ( 10600 10000 ) Via2_YX
      NEW Metal2 ( 40200 10000 ) Via2_YX ;
    - eco_net_1 ( eco_1 Y ) ( load B ) + USE SIGNAL
      + ROUTED Metal2 ( 36600 30200 ) ( * 12000 )
      NEW Metal2 ( 36600 12000 ) ( 40400 * ) ;
    - ripped ( spare X ) ( keep_b B ) + USE SIGNAL
      + ROUTED Metal3 ( 60400 30500 ) ( 80800 * )
      NEW Metal4 ( 80800 30500 ) ( * 60400 )
      NEW Metal3 ( 80800 30500 ) Via3_XY ;
    - bumped ( spare A ) ( load C ) + USE SIGNAL
      + ROUTED Metal4 ( 40600 10000 ) ( * 31500 )
      NEW Metal4 ( 40600 31500 ) ( 60200 * )
      NEW Metal4 ( 60200 30700 ) ( * 31500 )
      NEW Metal3 ( 60200 30700 ) Via3_XY ;
END NETS
END DESIGN
