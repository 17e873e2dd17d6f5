VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 6 ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 10080 11340 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 12000 11340 ) N ;
    - u_inv2 sg13g2_inv_1 + PLACED ( 13920 11340 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 15840 11340 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 1920 41580 ) N ;
    - u_part antenna_part + FIXED ( 60000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40100 ) N ;
    - out_q + NET out_q + DIRECTION OUTPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - test_in + NET test_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - in_a ( PIN in_a ) ( u_inv0 A ) ( u_inv1 A ) ( u_diode A )
      ( u_part d ) + USE SIGNAL
      + ROUTED Metal3 ( 360 40100 ) ( 10500 * ) ;
    - inner ( u_inv0 Y ) ( u_buf A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_buf X ) ( u_inv2 A ) + USE SIGNAL ;
    - out_q ( PIN out_q ) ( u_part q ) + USE SIGNAL ;
    - test_in ( PIN test_in ) + USE SIGNAL ;
    - spare1 ( u_inv1 Y ) + USE SIGNAL ;
    - spare2 ( u_inv2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
