# the smoothing recursion is reported on its own, loop registers to loop registers
set loop_registers [get_cells {u_smoother?u_loop_r?y_q* u_smoother?u_loop_b?y_q*}]
group_path -name smooth_loop -from $loop_registers -to $loop_registers
