# written for the spare-cell distance check: two complete clusters of the kinds
# nand2, inv_x1, dffr and tielo, a macro, tap and filler cells, and five logic
# cells, all within 25 um of a cluster, so the check passes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpc_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 16 ;
    - g_element_bank\[0\].u_bank_port/g_macro.u_sram/u_macro fakeram_256x64 + FIXED ( 30000 15000 ) FN ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 10044 9990 ) N ;
    - spare_c00_inv_x1 INVx1_ASAP7_75t_R + PLACED ( 10368 9990 ) N ;
    - spare_c00_dffr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 10044 10260 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 11448 10260 ) FS ;
    - spare_c01_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 50004 9990 ) N ;
    - spare_c01_inv_x1 INVx1_ASAP7_75t_L + PLACED ( 50328 9990 ) N ;
    - spare_c01_dffr DFFASRHQNx1_ASAP7_75t_R + PLACED ( 50004 10260 ) FS ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_SL + PLACED ( 51408 10260 ) FS ;
    - u_xbar/return_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 23868 14790 ) FS ;
    - _2085_ INVx1_ASAP7_75t_SL + PLACED ( 4050 19440 ) N ;
    - _2086_ AO32x1_ASAP7_75t_R + PLACED ( 31968 7020 ) N ;
    - _2087_ AO32x1_ASAP7_75t_R + PLACED ( 57814 22140 ) FS ;
    - _2088_ AO32x1_ASAP7_75t_R + PLACED ( 69660 8100 ) N
      + WEIGHT 1 ;
END COMPONENTS
END DESIGN
