# Setup is repaired at both corners before legalization. Hold waits for the
# clock tree, since ideal clocks would ask for the wrong delay cells.
estimate_parasitics -placement
repair_timing_helper -setup
