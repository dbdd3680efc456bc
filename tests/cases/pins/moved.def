VERSION 5.8 ;
DESIGN str_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 90000 ) N ;
    - smp_i[1] + NET smp_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 80000 ) N ;
    - smp_i[0] + NET smp_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 75000 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 70000 ) N ;
END PINS
END DESIGN
