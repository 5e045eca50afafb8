include = "signoff/lubin_nlec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lubin_nlec.v"
def = "build/flow/10_final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Bumps stand 40 um apart on each rail, VDD and VSS offset by 20 um, each over
# an M9 strap of its net. A 16 um pad feeds its strap at three points.

[power]
sources.VDD = [
    ["M9", 29.36, 23.0], ["M9", 29.36, 29.0], ["M9", 29.36, 35.0],
    ["M9", 29.36, 63.0], ["M9", 29.36, 69.0], ["M9", 29.36, 75.0],
    ["M9", 29.36, 103.0], ["M9", 29.36, 109.0], ["M9", 29.36, 115.0],
    ["M9", 69.36, 23.0], ["M9", 69.36, 29.0], ["M9", 69.36, 35.0],
    ["M9", 69.36, 63.0], ["M9", 69.36, 69.0], ["M9", 69.36, 75.0],
    ["M9", 69.36, 103.0], ["M9", 69.36, 109.0], ["M9", 69.36, 115.0],
    ["M9", 109.36, 23.0], ["M9", 109.36, 29.0], ["M9", 109.36, 35.0],
    ["M9", 109.36, 63.0], ["M9", 109.36, 69.0], ["M9", 109.36, 75.0],
    ["M9", 109.36, 103.0], ["M9", 109.36, 109.0], ["M9", 109.36, 115.0],
    ["M9", 149.36, 23.0], ["M9", 149.36, 29.0], ["M9", 149.36, 35.0],
    ["M9", 149.36, 63.0], ["M9", 149.36, 69.0], ["M9", 149.36, 75.0],
    ["M9", 149.36, 103.0], ["M9", 149.36, 109.0], ["M9", 149.36, 115.0],
    ["M9", 189.36, 23.0], ["M9", 189.36, 29.0], ["M9", 189.36, 35.0],
    ["M9", 189.36, 63.0], ["M9", 189.36, 69.0], ["M9", 189.36, 75.0],
    ["M9", 189.36, 103.0], ["M9", 189.36, 109.0], ["M9", 189.36, 115.0],
]
sources.VSS = [
    ["M9", 6.16, 43.0], ["M9", 6.16, 49.0], ["M9", 6.16, 55.0],
    ["M9", 6.16, 83.0], ["M9", 6.16, 89.0], ["M9", 6.16, 95.0],
    ["M9", 6.16, 123.0], ["M9", 6.16, 129.0], ["M9", 6.16, 135.0],
    ["M9", 46.16, 43.0], ["M9", 46.16, 49.0], ["M9", 46.16, 55.0],
    ["M9", 46.16, 83.0], ["M9", 46.16, 89.0], ["M9", 46.16, 95.0],
    ["M9", 46.16, 123.0], ["M9", 46.16, 129.0], ["M9", 46.16, 135.0],
    ["M9", 86.16, 43.0], ["M9", 86.16, 49.0], ["M9", 86.16, 55.0],
    ["M9", 86.16, 83.0], ["M9", 86.16, 89.0], ["M9", 86.16, 95.0],
    ["M9", 86.16, 123.0], ["M9", 86.16, 129.0], ["M9", 86.16, 135.0],
    ["M9", 126.16, 43.0], ["M9", 126.16, 49.0], ["M9", 126.16, 55.0],
    ["M9", 126.16, 83.0], ["M9", 126.16, 89.0], ["M9", 126.16, 95.0],
    ["M9", 126.16, 123.0], ["M9", 126.16, 129.0], ["M9", 126.16, 135.0],
    ["M9", 166.16, 43.0], ["M9", 166.16, 49.0], ["M9", 166.16, 55.0],
    ["M9", 166.16, 83.0], ["M9", 166.16, 89.0], ["M9", 166.16, 95.0],
    ["M9", 166.16, 123.0], ["M9", 166.16, 129.0], ["M9", 166.16, 135.0],
]

# MACROS

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into four chains after the first placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins; each raw reset enters a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_frame.core_ready"]
reason = "level signals of the four-phase bridge handshake and the core-ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_weight", "u_bridge.request_addr", "u_bridge.request_data"]
to = ["u_bridge.cfg_write", "u_bridge.cfg_weight", "u_bridge.cfg_addr", "u_bridge.cfg_wdata"]
reason = "request fields held stable on pclk while the request is high; the core captures them behind a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata"]
to = ["u_apb.prdata"]
reason = "read data held on clk from the acknowledge until the request falls; the APB slave takes it when the synchronized acknowledge is seen"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the APB protection bits are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register has more than 16 bits, so the upper half of the write data is not stored"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave decodes every access in its setup phase and answers in the access phase that APB4 always puts next, so the access phase needs no decode of its own"
