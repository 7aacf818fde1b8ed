VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rccb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2493600 1583820 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 5069 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 34020 FS DO 5069 BY 1 STEP 480 0 ;
COMPONENTS 49 ;
    - u_sram_lb0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 1360800 ) N ;
    - u_sram_lb1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 979020 ) N ;
    - u_sram_lb2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 790020 ) N ;
    - u_sram_lb3.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 408240 ) FS ;
    - u_sram_cr2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 215460 ) N ;
    - u_sram_cd0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 900000 1360800 ) N ;
    - u_sram_cd1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1678560 979020 ) FS ;
    - u_sram_cr0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1678560 790020 ) N ;
    - u_sram_cr1.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1678560 408240 ) FS ;
    - u_sram_cd2.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1678560 215460 ) N ;
    - u_window.pixel_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 700000 ) N ;
    - u_regs.write_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1200000 100000 ) N ;
    - u_xfer.u_req_sync.meta_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1100000 400000 ) N ;
    - spare_register_hclk_0_tielo sg13g2_tielo + PLACED ( 1000000 296220 ) N ;
    - spare_register_hclk_0_tiehi sg13g2_tiehi + PLACED ( 1001920 296220 ) N ;
    - spare_register_hclk_0_diode sg13g2_antennanp + PLACED ( 1003840 296220 ) N ;
    - spare_register_hclk_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 300000 ) N ;
    - spare_register_hclk_0_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1000000 303780 ) N ;
    - spare_register_hclk_0_mux2_1_0 sg13g2_mux2_1 + PLACED ( 1016800 300000 ) N ;
    - spare_register_gated_0_tielo sg13g2_tielo + PLACED ( 1000000 446220 ) N ;
    - spare_register_gated_0_tiehi sg13g2_tiehi + PLACED ( 1001920 446220 ) N ;
    - spare_register_gated_0_diode sg13g2_antennanp + PLACED ( 1003840 446220 ) N ;
    - spare_register_gated_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 450000 ) N ;
    - spare_register_gated_0_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1000000 453780 ) N ;
    - spare_register_pix_clk_0_tielo sg13g2_tielo + PLACED ( 1100000 396220 ) N ;
    - spare_register_pix_clk_0_tiehi sg13g2_tiehi + PLACED ( 1101920 396220 ) N ;
    - spare_register_pix_clk_0_diode sg13g2_antennanp + PLACED ( 1103840 396220 ) N ;
    - spare_register_pix_clk_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1100000 400000 ) N ;
    - spare_generic_0_tielo sg13g2_tielo + PLACED ( 1200000 496220 ) N ;
    - spare_generic_0_tiehi sg13g2_tiehi + PLACED ( 1201920 496220 ) N ;
    - spare_generic_0_diode sg13g2_antennanp + PLACED ( 1203840 496220 ) N ;
    - spare_generic_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 500000 ) N ;
    - spare_generic_0_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1200000 503780 ) N ;
    - spare_generic_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 1216800 500000 ) N ;
    - spare_generic_0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 1218720 500000 ) N ;
    - spare_generic_0_inv_1_0 sg13g2_inv_1 + PLACED ( 1220640 500000 ) N ;
    - spare_generic_0_inv_1_1 sg13g2_inv_1 + PLACED ( 1222080 500000 ) N ;
    - spare_arithmetic_0_tielo sg13g2_tielo + PLACED ( 1400000 296220 ) N ;
    - spare_arithmetic_0_tiehi sg13g2_tiehi + PLACED ( 1401920 296220 ) N ;
    - spare_arithmetic_0_diode sg13g2_antennanp + PLACED ( 1403840 296220 ) N ;
    - spare_arithmetic_0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 1400000 300000 ) N ;
    - spare_arithmetic_0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 1401920 300000 ) N ;
    - spare_arithmetic_0_inv_1_0 sg13g2_inv_1 + PLACED ( 1403840 300000 ) N ;
    - spare_arithmetic_0_inv_1_1 sg13g2_inv_1 + PLACED ( 1405280 300000 ) N ;
    - spare_arithmetic_0_xor2_1_0 sg13g2_xor2_1 + PLACED ( 1406720 300000 ) N ;
    - spare_arithmetic_1_tielo sg13g2_tielo + PLACED ( 1420000 456220 ) N ;
    - spare_arithmetic_1_tiehi sg13g2_tiehi + PLACED ( 1421920 456220 ) N ;
    - spare_arithmetic_1_diode sg13g2_antennanp + PLACED ( 1423840 456220 ) N ;
    - spare_arithmetic_1_xor2_1_0 sg13g2_xor2_1 + PLACED ( 1420000 460000 ) N ;
END COMPONENTS
PINS 6 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 700000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1200000 360 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2493240 700000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1210000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1220000 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -761890 ) ( 2000 761890 )
        + FIXED ( 1200000 791910 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 1200000 30000 ) ( 1200000 1553820 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30240 34020 ) ( 2463360 34020 ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - pix_clk ( PIN pix_clk ) ( u_window.pixel_q$_DFF_P_ CLK ) ( u_xfer.u_req_sync.meta_q$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_regs.write_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_window.pixel_q$_DFF_P_ SCD ) + USE SIGNAL ;
    - pixel_q ( u_window.pixel_q$_DFF_P_ Q ) ( u_regs.write_q$_DFF_P_ SCD ) + USE SIGNAL ;
    - write_q ( u_regs.write_q$_DFF_P_ Q ) ( u_xfer.u_req_sync.meta_q$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - meta_q ( u_xfer.u_req_sync.meta_q$_DFF_PP0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
