# Sign-off configuration of swale_dmc

include = "signoff/swale_dmc.limits.toml"
design = "design.json"

# Build folders, which -D flow=... and -D libs=... can move to another build
[vars]
flow = "build/flow"
libs = "build/libs"

[files]
synth = "$flow/synth/swale_dmc.v"
def = "$flow/finish/swale_dmc.def"
gds = "$flow/gds/swale_dmc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode
# scan_in and scan_out are plain synchronous ports in func, timed like the
# other south and east ports; the specification's budget for them is that of
# shift mode, so this entry only tightens it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Aged slow corner
# The build writes these copies of the kit's SS Liberty with every delay and
# output-transition table scaled by 1.08.
[[corner]]
name = "SS_aged"
lib = ["$libs/*_aged.lib.gz"]

# Macros
# The kit's register-file and 64x28 models do not match their LEF pins, and
# the kit's RAM models OR a write into the old word, so every macro is
# simulated from the project's own model.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input passes a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["fsw_req", "fsw_point"]
reason = "the SoC clock controller runs on its own clock; fsw_point is held stable while fsw_req is high"

[[crossing]]
scheme = "synchroniser"
from = ["fsw_clk_ack"]
reason = "the SoC clock controller raises it once the new core_clk is stable and lowers it after fsw_clk_req falls; it passes a two-flop synchronizer"

# Register ring handshake between ring_clk and core_clk
# The ring node and the registers run a four-phase handshake. Each side holds
# its fields while its strobe is high and takes the other side's fields on
# the synchronized strobe.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_valid", "u_regs.ring_ack_valid"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_addr", "u_ring.req_wdata", "u_ring.req_write"]
reason = "held in ring_clk while the request is high; the registers take them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rsp_error", "u_regs.ring_rsp_rdata"]
reason = "loaded in core_clk before the acknowledge rises and held until the request falls; the ring node takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_unit[5]"]
reason = "the core reset as released in core_clk passes a two-flop synchronizer in the ring node, which answers every access with an error while the core is in reset"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after a first placement"
