VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rccb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3300000 2060100 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 6569 BY 1 STEP 480 0 ;
ROW ROW_528 CoreSite 30240 2026080 N DO 6569 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_sram_lb0.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 30240 1689660 ) N ;
    - u_sram_lb1.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 30240 1280000 ) FS ;
    - u_sram_lb2.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 30240 914760 ) N ;
    - u_sram_lb3.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 30240 446040 ) FS ;
    - u_sram_cr2.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 30240 105840 ) N ;
    - u_sram_cd0.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2400000 1689660 ) N ;
    - u_sram_cd1.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2398560 1254960 ) FS ;
    - u_sram_cr0.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2398560 914760 ) N ;
    - u_sram_cr1.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2398560 446040 ) FS ;
    - u_sram_cd2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2398560 105840 ) N ;
END COMPONENTS
BLOCKAGES 16 ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb0.u_mem RECT ( 28240 1687660 ) ( 816720 2028120 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb1.u_mem RECT ( 28240 1278000 ) ( 816720 1618460 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb2.u_mem RECT ( 28240 912760 ) ( 816720 1253220 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb3.u_mem RECT ( 28240 444040 ) ( 816720 784500 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr2.u_mem RECT ( 28240 103840 ) ( 816720 299180 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd0.u_mem RECT ( 2398000 1687660 ) ( 3186480 2028120 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd1.u_mem RECT ( 2396560 1252960 ) ( 3185040 1593420 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr0.u_mem RECT ( 2396560 912760 ) ( 3185040 1253220 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr1.u_mem RECT ( 2396560 444040 ) ( 3185040 784500 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd2.u_mem RECT ( 2396560 103840 ) ( 3185040 444300 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 30240 ) ( 814720 105840 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 782500 ) ( 814720 914760 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 1618460 ) ( 814720 1689660 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 2398560 30240 ) ( 2438560 105840 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 2398560 782500 ) ( 2438560 914760 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 2398560 1593420 ) ( 2438560 1689660 ) ;
END BLOCKAGES
PINS 8 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 860000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 854000 ) N ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 848000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3299640 850000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1600000 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1600000 2059740 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1605000 360 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1610760 360 ) N ;
END PINS
END DESIGN
