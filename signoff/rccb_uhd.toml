# the UHD derivative rccb_uhd: the engine for 3,840-pixel lines with ten
# 1024x64 SRAMs, from the patched copy that 'make uhd-src' makes in
# build/uhd/src, laid out by 'make uhd-final' in build/uhd
include = "signoff/rccb_uhd.limits.toml"
design = "uhd/design.json"
# DRC and LVS time follows the core area, about 1.7 times the base's, whose
# DRC with the kit's extra rules took up to 65 minutes
patience = 2

[files]
synth = "build/uhd/synth/rccb.v"
def = "build/uhd/flow/final.def"
gds = "build/uhd/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# not in this design: the frozen check reads the base's final layout, whose
# SRAMs are the 512x64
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

# the AHB-Lite address phase is captured by flops that hresetn releases
# directly; the fabric releases hresetn in step with hclk, and
# ahb_hreadyout holds a captured transfer until the synchronized reset ends
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.active_q", "u_regs.write_q", "u_regs.offset_q"]
modes = ["func"]
reason = "address-phase capture flops, released by hresetn in step with hclk; the transfer they capture waits for the register file's synchronized reset"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "hresetn", "u_pix_reset_sync.sync_q", "u_fabric_reset_sync.sync_q"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and each domain's synchronized reset is synchronized again into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_xfer.set_req_q", "u_xfer.set_ack_q", "u_xfer.st_req_q", "u_xfer.st_ack_q"]
reason = "settings and status handshakes, request and acknowledge levels, each through a two-stage rccb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_xfer.xfer_*"]
reason = "settings transfer register, without reset and changed only in its copy cycle; the pixel shadow loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_xfer.st_frame_count_q", "u_xfer.st_marker_error_q", "u_xfer.st_sof_in_flush_q"]
reason = "status transfer register, without reset and changed only when a request goes up; the fabric side takes it on the synchronized request"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[15]", "ahb_hresp"]
reason = "no register has a bit 15, and every transfer completes with an OKAY response (interface: registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[15]"]
reason = "every transfer reads or writes the whole word, so the byte address and size are ignored; NONSEQ and SEQ differ only in htrans[0]; no register has a bit 15 (interface: registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# The design's bench with white-box probes added (tb/rccb_probes.sv): the
# smoother's clock stopped in even lines, and the lines and cycles in which
# CR0, CR1 and CR2 are written. The probes are bound to the clock gate cell
# and the SRAM macros, which the design's bench must not reach (it also runs
# on flat netlists), so they run only here, where they count for mutants and
# coverage but not at a release.
[[extra_bench]]
top = "rccb_tb"
files = ["build/uhd/src/tb/rccb_model_pkg.sv", "build/uhd/src/tb/rccb_pattern_pkg.sv", "build/uhd/src/tb/rccb_expected_frame_pkg.sv",
         "build/uhd/src/tb/rccb_ahb_master.sv", "build/uhd/src/tb/rccb_tb.sv", "build/uhd/src/tb/rccb_probes.sv"]
inc = ["build/uhd/src/tb"]
defines = { MODEL_CHECK_FILE = '"build/uhd/src/tests/cases/model_check.hex"' }
timescale = "1ns/1ps"
plusargs = { "probes,test=frames" = "+test=frames", "probes,test=widths" = "+test=widths", "probes,test=markers" = "+test=markers", "probes,test=pixreset" = "+test=pixreset" }

# The design's bench with probes of the derivative's own clock gates
# (uhd/rccb_gate_probes.sv), bound like those above. An enable stuck open
# changes no output, so the probes compare each gate's clock with the
# macro's accesses, the ports or the bench's expected frames. The runs are
# the tests that drive every gate's events: settings writes, copies and
# frame ends, resets on either side, marker faults, register pipelining,
# late acknowledges and the widest lines.
[[extra_bench]]
top = "rccb_tb"
files = ["build/uhd/src/tb/rccb_model_pkg.sv", "build/uhd/src/tb/rccb_pattern_pkg.sv", "build/uhd/src/tb/rccb_expected_frame_pkg.sv",
         "build/uhd/src/tb/rccb_ahb_master.sv", "build/uhd/src/tb/rccb_tb.sv", "uhd/rccb_gate_probes.sv"]
inc = ["build/uhd/src/tb"]
defines = { MODEL_CHECK_FILE = '"build/uhd/src/tests/cases/model_check.hex"' }
timescale = "1ns/1ps"
plusargs = { "gates,test=frames" = "+test=frames", "gates,test=pixreset" = "+test=pixreset", "gates,test=hreset" = "+test=hreset", "gates,test=markers" = "+test=markers", "gates,test=regs" = "+test=regs", "gates,test=lateack" = "+test=lateack", "gates,test=widths" = "+test=widths" }

# The derivative keeps the base's ports and the order of its pins along
# each edge; the outline, pin places and grid are its own.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the UHD derivative serves the same chip interface as the base, with deeper line stores in a larger die"
