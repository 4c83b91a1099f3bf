VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tie_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 18900 ) ;
VIAS 1 ;
    - via1_2_960_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 360
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_buf sg13g2_buf_1 + PLACED ( 14400 5670 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 17280 9450 ) FS ;
    - u_nand sg13g2_nand2_1 + PLACED ( 24960 5670 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 22560 5670 ) N ;
    - u_aoi sg13g2_a21oi_1 + PLACED ( 20640 9450 ) FS ;
    - u_csr.ack\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 4800 9450 ) FS ;
END COMPONENTS
PINS 2 ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -380 -100 380 100 )
        + PLACED ( 380 6300 ) N ;
    - dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -380 -100 380 100 )
        + PLACED ( 39940 7140 ) N ;
END PINS
NETS 4 ;
    - din ( PIN din ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 6300 0 ) ( 14880 * )
      NEW Metal2 ( 14880 6300 ) ( * 7560 )
      NEW Metal2 ( 14880 6300 ) Via2_YX
      NEW Metal1 ( 14880 7560 ) Via1_YY ;
    - buf_out ( u_buf X ) ( u_nand A ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0
      + ROUTED Metal2 ( 15840 7140 ) ( * 7980 )
      NEW Metal3 ( 15840 7980 ) ( 25920 * )
      NEW Metal2 ( 25920 7140 ) ( * 7980 )
      NEW Metal1 ( 15840 7140 ) via1_2_960_440_1_2_410_410
      NEW Metal2 ( 15840 7980 ) Via2_YX
      NEW Metal2 ( 25920 7980 ) Via2_YX
      NEW Metal1 ( 25920 7140 ) Via1_YY ;
    - u_csr.ack\[0\] ( u_csr.ack\[0\]$_DFF_P_ Q ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 11040 11340 ) ( * 12180 )
      NEW Metal3 ( 11040 12180 ) ( 17760 * )
      NEW Metal2 ( 17760 11340 ) ( * 12180 )
      NEW Metal1 ( 11040 11340 ) Via1_YY
      NEW Metal2 ( 11040 12180 ) Via2_YX
      NEW Metal2 ( 17760 12180 ) Via2_YX
      NEW Metal1 ( 17760 11340 ) Via1_YY ;
    - dout[0] ( PIN dout[0] ) ( u_nand Y ) + USE SIGNAL
      + ROUTED Metal3 ( 26400 7140 ) ( 40320 * 0 )
      NEW Metal1 ( 26400 7140 ) Via1_XY
      NEW Metal2 ( 26400 7140 ) Via2_YX ;
END NETS
END DESIGN
