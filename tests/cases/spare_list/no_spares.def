VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 2 ;
    - data_reg sg13g2_sdfrbpq_1 + PLACED ( 40320 10080 ) N ;
    - data_inv sg13g2_inv_1 + PLACED ( 60480 10080 ) N ;
END COMPONENTS
NETS 2 ;
    - data_q ( data_reg Q ) ( data_inv A ) + USE SIGNAL ;
    - data_d ( data_inv Y ) ( data_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
