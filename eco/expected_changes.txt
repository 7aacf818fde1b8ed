new u_regs.edge_threshold_q[5:0]
new u_regs.edge_enable_q
new u_xfer.xfer_edge_threshold_q[5:0]
new u_xfer.xfer_edge_enable_q
new u_xfer.edge_threshold_q[5:0]
new u_xfer.edge_enable_q
new u_smoother.step_q[15:0]
new u_smoother.edge_q[19:8]
changed u_smoother.weight_q[10:0]
changed ahb_hrdata[8]
changed ahb_hrdata[5:0]
