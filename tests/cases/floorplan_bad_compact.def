VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rccb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 1421280 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 4874 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 30240 1387260 FS DO 4874 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_sram_lb0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 1198260 ) N ;
    - u_sram_lb1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 900000 ) FS ;
    - u_sram_lb2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 676620 ) N ;
    - u_sram_lb3.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 328860 ) FS ;
    - u_sram_cr2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 132300 ) N ;
    - u_sram_cd0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1400000 1198260 ) N ;
    - u_sram_cd1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1434720 873180 ) FS ;
    - u_sram_cr0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1434720 650160 ) N ;
    - u_sram_cr1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1434720 328860 ) FS ;
    - u_sram_cd2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1434720 132300 ) N ;
END COMPONENTS
BLOCKAGES 16 ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr2.u_mem RECT ( 28240 130300 ) ( 816720 325640 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb3.u_mem RECT ( 28240 326860 ) ( 816720 522200 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb2.u_mem RECT ( 28240 674620 ) ( 816720 869960 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb1.u_mem RECT ( 28240 898000 ) ( 816720 1093340 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_lb0.u_mem RECT ( 28240 1196260 ) ( 816720 1391600 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd2.u_mem RECT ( 1432720 130300 ) ( 2221200 325640 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr1.u_mem RECT ( 1432720 326860 ) ( 2221200 522200 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cr0.u_mem RECT ( 1432720 648160 ) ( 2221200 843500 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd1.u_mem RECT ( 1432720 871180 ) ( 2221200 1066520 ) ;
    - PLACEMENT + SOFT + COMPONENT u_sram_cd0.u_mem RECT ( 1398000 1196260 ) ( 2186480 1391600 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 30240 ) ( 814720 132300 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 520200 ) ( 814720 676620 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 774720 1064520 ) ( 814720 1198260 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 1434720 30240 ) ( 1474720 132300 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 1434720 520200 ) ( 1474720 676620 ) ;
    - PLACEMENT + PARTIAL 30.000000 RECT ( 1434720 1064520 ) ( 1474720 1198260 ) ;
END BLOCKAGES
PINS 8 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 610000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 604000 ) N ;
    - pix_rst_n + NET pix_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 598000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2399640 600000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 1420920 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1005000 360 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1010760 360 ) N ;
END PINS
END DESIGN
