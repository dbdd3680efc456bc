VERSION 5.8 ;
DESIGN str_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a sg13g2_buf_1 + PLACED ( 1000 1000 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 5000 1000 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - net_a ( u_a X ) ( u_b A ) ( u_c A ) + USE SIGNAL ;
    - net_b ( u_b X ) ( u_c B ) + USE SIGNAL
      + ROUTED Metal2 ( 5200 1500 ) ( * 6000 )
      NEW Metal3 ( 5200 6000 ) ( 9400 * ) ;
    - net_new ( u_c X ) + USE SIGNAL ;
END NETS
END DESIGN
