VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 7 ;
    - driver sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
    - load sg13g2_a21oi_1 + PLACED ( 40000 10000 ) N ;
    - old sg13g2_inv_1 + PLACED ( 20000 30000 ) FS ;
    - keep_a sg13g2_buf_1 + PLACED ( 60000 60000 ) N ;
    - keep_b sg13g2_nand2_1 + PLACED ( 80000 60000 ) N ;
    - spare sg13g2_buf_1 + PLACED ( 60000 30000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + SOURCE DIST + PLACED ( 0 3780 ) N ;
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
    - value\[0\] ( keep_a X ) ( keep_b A ) + USE SIGNAL
      + ROUTED Metal3 ( 60400 60500 ) ( 80200 * 40 )
      NEW Metal2 TAPER ( 60400 60500 ) RECT ( -100 0 100 300 )
      NEW Metal2 ( 60400 60500 ) Via2_YX
      NEW Metal2 ( 80200 60500 ) Via2_YX ;
    - pinned ( driver X ) ( load A ) ( old A ) + USE SIGNAL
      + ROUTED Metal2 ( 10600 10000 ) ( * 30200 )
      NEW Metal3 ( 10600 10000 ) ( 40200 * )
      NEW Metal2 ( 10600 30200 ) ( 20200 * )
      NEW Metal2 ( 10600 10000 ) Via2_YX
      NEW Metal2 ( 40200 10000 ) Via2_YX ;
    - old_out ( old Y ) ( load B ) + USE SIGNAL
      + ROUTED Metal2 ( 20600 30200 ) ( * 12000 )
      NEW Metal2 ( 20600 12000 ) ( 40400 * ) ;
    - ripped ( spare X ) ( keep_b B ) + USE SIGNAL
      + ROUTED Metal3 ( 60400 30500 ) ( 80400 * )
      NEW Metal4 ( 80400 30500 ) ( * 60400 )
      NEW Metal3 ( 80400 30500 ) Via3_XY ;
    - bumped ( spare A ) ( load C ) + USE SIGNAL
      + ROUTED Metal4 ( 40600 10000 ) ( * 30700 )
      NEW Metal4 ( 40600 30700 ) ( 60200 * )
      NEW Metal3 ( 60200 30700 ) Via3_XY ;
END NETS
END DESIGN
