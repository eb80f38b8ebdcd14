VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - gate_a sg13g2_nand2_1 + PLACED ( 1920 3780 ) N ;
    - gate_b sg13g2_inv_2 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - in_a ( PIN in_a ) ( gate_a A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5000 ) ( 2200 * ) Via2_YX
      NEW Metal2 ( 2200 5000 ) ( * 4200 ) Via1_XY ;
    - link ( gate_a Y ) ( gate_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 4200 ) ( * 6000 ) Via2_XY
      NEW Metal3 ( 3000 6000 ) ( 9800 * ) Via2_XY
      NEW Metal2 ( 9800 6000 ) ( * 4200 ) ;
    - out ( gate_b Y ) + USE SIGNAL
      + ROUTED Metal4 ( 10200 4200 ) ( * 12000 ) Via4_YX
      NEW Metal5 ( 10200 12000 ) ( 15000 * ) ;
END NETS
END DESIGN
