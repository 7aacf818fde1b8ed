set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_clk_outside [at_mean_arrival pix_clk]
set hclk_outside [at_mean_arrival hclk]
