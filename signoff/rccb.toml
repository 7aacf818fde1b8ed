include = "signoff/rccb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rccb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rccb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rccb_shift.sdc"]

# scan ports carry the tester budget in function mode too, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_xfer.*"]
reason = "settings request and acknowledge, status request and acknowledge, and each domain's reset, through rccb_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"
