VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1799040 899640 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 3700 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 11520 884520 FS DO 1638 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_response_table.u_memory RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 11520 769520 ) N ;
    - u_skirt_buffer.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1102030 509750 ) E ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 35.000000 RECT ( 806000 769520 ) ( 1787520 888300 ) ;
END BLOCKAGES
END DESIGN
