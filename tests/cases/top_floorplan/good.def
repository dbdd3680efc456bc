VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3401520 2676240 ) ;
COMPONENTS 13 ;
    - u_part0 str_partition + FIXED ( 0 1833300 ) N ;
    - u_part1 str_partition + FIXED ( 1715760 1833300 ) FN ;
    - u_part2 str_partition + FIXED ( 1715760 0 ) S ;
    - u_part3 str_partition + FIXED ( 0 0 ) FS ;
    - u_bank0.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 305780 1115000 ) N ;
    - u_bank1.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 995270 1115000 ) N ;
    - u_bank2.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1720760 1115000 ) N ;
    - u_bank3.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2410250 1115000 ) N ;
    - u_bank4.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 305780 1343000 ) FS ;
    - u_bank5.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 995270 1343000 ) FS ;
    - u_bank6.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1720760 1343000 ) FS ;
    - u_bank7.u_memory RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2410250 1343000 ) FS ;
    - spine_logic spine_cells + PLACED ( 100000 900000 ) N ;
END COMPONENTS
END DESIGN
