VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_4
  CLASS CORE ;
  SIZE 3.84 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_buf_4

MACRO sg13g2_buf_16
  CLASS CORE ;
  SIZE 10.56 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_buf_16

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 7.68 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_dlygate4sd3_1

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 12.48 BY 3.78 ;
  PIN GATE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
END sg13g2_slgcp_1

MACRO sg13g2_mux2_2
  CLASS CORE ;
  SIZE 5.28 BY 3.78 ;
  PIN A0
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A0
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN S
    DIRECTION INPUT ;
    USE SIGNAL ;
  END S
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_mux2_2

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 15.36 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L_LO
END sg13g2_tielo

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  SIZE 80 BY 180 ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
  END pad
  PIN p2c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END p2c
END sg13g2_IOPadIn

MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 400 BY 150 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A_CLK
  PIN A_MEN
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A_MEN
  PIN A_DOUT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END A_DOUT[0]
END RM_IHPSG13_1P_512x64_c2_bm_bist

MACRO ecd_frontend
  CLASS BLOCK ;
  SIZE 600 BY 500 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END ready
END ecd_frontend

END LIBRARY
