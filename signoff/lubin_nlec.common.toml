# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Bumps stand 40 um apart on each rail, VDD and VSS rows 20 um apart, each pad
# 16 um across. A pad feeds every M9 strap of its net under it at three points.

[power]
sources.VDD = [
    ["M9", 26.56, 23.0], ["M9", 26.56, 29.0], ["M9", 26.56, 35.0],
    ["M9", 32.96, 23.0], ["M9", 32.96, 29.0], ["M9", 32.96, 35.0],
    ["M9", 26.56, 63.0], ["M9", 26.56, 69.0], ["M9", 26.56, 75.0],
    ["M9", 32.96, 63.0], ["M9", 32.96, 69.0], ["M9", 32.96, 75.0],
    ["M9", 26.56, 103.0], ["M9", 26.56, 109.0], ["M9", 26.56, 115.0],
    ["M9", 32.96, 103.0], ["M9", 32.96, 109.0], ["M9", 32.96, 115.0],
    ["M9", 64.96, 23.0], ["M9", 64.96, 29.0], ["M9", 64.96, 35.0],
    ["M9", 71.36, 23.0], ["M9", 71.36, 29.0], ["M9", 71.36, 35.0],
    ["M9", 64.96, 63.0], ["M9", 64.96, 69.0], ["M9", 64.96, 75.0],
    ["M9", 71.36, 63.0], ["M9", 71.36, 69.0], ["M9", 71.36, 75.0],
    ["M9", 64.96, 103.0], ["M9", 64.96, 109.0], ["M9", 64.96, 115.0],
    ["M9", 71.36, 103.0], ["M9", 71.36, 109.0], ["M9", 71.36, 115.0],
    ["M9", 103.36, 23.0], ["M9", 103.36, 29.0], ["M9", 103.36, 35.0],
    ["M9", 109.76, 23.0], ["M9", 109.76, 29.0], ["M9", 109.76, 35.0],
    ["M9", 116.16, 23.0], ["M9", 116.16, 29.0], ["M9", 116.16, 35.0],
    ["M9", 103.36, 63.0], ["M9", 103.36, 69.0], ["M9", 103.36, 75.0],
    ["M9", 109.76, 63.0], ["M9", 109.76, 69.0], ["M9", 109.76, 75.0],
    ["M9", 116.16, 63.0], ["M9", 116.16, 69.0], ["M9", 116.16, 75.0],
    ["M9", 103.36, 103.0], ["M9", 103.36, 109.0], ["M9", 103.36, 115.0],
    ["M9", 109.76, 103.0], ["M9", 109.76, 109.0], ["M9", 109.76, 115.0],
    ["M9", 116.16, 103.0], ["M9", 116.16, 109.0], ["M9", 116.16, 115.0],
    ["M9", 148.16, 23.0], ["M9", 148.16, 29.0], ["M9", 148.16, 35.0],
    ["M9", 154.56, 23.0], ["M9", 154.56, 29.0], ["M9", 154.56, 35.0],
    ["M9", 148.16, 63.0], ["M9", 148.16, 69.0], ["M9", 148.16, 75.0],
    ["M9", 154.56, 63.0], ["M9", 154.56, 69.0], ["M9", 154.56, 75.0],
    ["M9", 148.16, 103.0], ["M9", 148.16, 109.0], ["M9", 148.16, 115.0],
    ["M9", 154.56, 103.0], ["M9", 154.56, 109.0], ["M9", 154.56, 115.0],
    ["M9", 186.56, 23.0], ["M9", 186.56, 29.0], ["M9", 186.56, 35.0],
    ["M9", 192.96, 23.0], ["M9", 192.96, 29.0], ["M9", 192.96, 35.0],
    ["M9", 186.56, 63.0], ["M9", 186.56, 69.0], ["M9", 186.56, 75.0],
    ["M9", 192.96, 63.0], ["M9", 192.96, 69.0], ["M9", 192.96, 75.0],
    ["M9", 186.56, 103.0], ["M9", 186.56, 109.0], ["M9", 186.56, 115.0],
    ["M9", 192.96, 103.0], ["M9", 192.96, 109.0], ["M9", 192.96, 115.0],
]
sources.VSS = [
    ["M9", 4.16, 43.0], ["M9", 4.16, 49.0], ["M9", 4.16, 55.0],
    ["M9", 10.56, 43.0], ["M9", 10.56, 49.0], ["M9", 10.56, 55.0],
    ["M9", 16.96, 43.0], ["M9", 16.96, 49.0], ["M9", 16.96, 55.0],
    ["M9", 4.16, 83.0], ["M9", 4.16, 89.0], ["M9", 4.16, 95.0],
    ["M9", 10.56, 83.0], ["M9", 10.56, 89.0], ["M9", 10.56, 95.0],
    ["M9", 16.96, 83.0], ["M9", 16.96, 89.0], ["M9", 16.96, 95.0],
    ["M9", 4.16, 123.0], ["M9", 4.16, 129.0], ["M9", 4.16, 135.0],
    ["M9", 10.56, 123.0], ["M9", 10.56, 129.0], ["M9", 10.56, 135.0],
    ["M9", 16.96, 123.0], ["M9", 16.96, 129.0], ["M9", 16.96, 135.0],
    ["M9", 48.96, 43.0], ["M9", 48.96, 49.0], ["M9", 48.96, 55.0],
    ["M9", 55.36, 43.0], ["M9", 55.36, 49.0], ["M9", 55.36, 55.0],
    ["M9", 48.96, 83.0], ["M9", 48.96, 89.0], ["M9", 48.96, 95.0],
    ["M9", 55.36, 83.0], ["M9", 55.36, 89.0], ["M9", 55.36, 95.0],
    ["M9", 48.96, 123.0], ["M9", 48.96, 129.0], ["M9", 48.96, 135.0],
    ["M9", 55.36, 123.0], ["M9", 55.36, 129.0], ["M9", 55.36, 135.0],
    ["M9", 87.36, 43.0], ["M9", 87.36, 49.0], ["M9", 87.36, 55.0],
    ["M9", 93.76, 43.0], ["M9", 93.76, 49.0], ["M9", 93.76, 55.0],
    ["M9", 87.36, 83.0], ["M9", 87.36, 89.0], ["M9", 87.36, 95.0],
    ["M9", 93.76, 83.0], ["M9", 93.76, 89.0], ["M9", 93.76, 95.0],
    ["M9", 87.36, 123.0], ["M9", 87.36, 129.0], ["M9", 87.36, 135.0],
    ["M9", 93.76, 123.0], ["M9", 93.76, 129.0], ["M9", 93.76, 135.0],
    ["M9", 125.76, 43.0], ["M9", 125.76, 49.0], ["M9", 125.76, 55.0],
    ["M9", 132.16, 43.0], ["M9", 132.16, 49.0], ["M9", 132.16, 55.0],
    ["M9", 125.76, 83.0], ["M9", 125.76, 89.0], ["M9", 125.76, 95.0],
    ["M9", 132.16, 83.0], ["M9", 132.16, 89.0], ["M9", 132.16, 95.0],
    ["M9", 125.76, 123.0], ["M9", 125.76, 129.0], ["M9", 125.76, 135.0],
    ["M9", 132.16, 123.0], ["M9", 132.16, 129.0], ["M9", 132.16, 135.0],
    ["M9", 164.16, 43.0], ["M9", 164.16, 49.0], ["M9", 164.16, 55.0],
    ["M9", 170.56, 43.0], ["M9", 170.56, 49.0], ["M9", 170.56, 55.0],
    ["M9", 176.96, 43.0], ["M9", 176.96, 49.0], ["M9", 176.96, 55.0],
    ["M9", 164.16, 83.0], ["M9", 164.16, 89.0], ["M9", 164.16, 95.0],
    ["M9", 170.56, 83.0], ["M9", 170.56, 89.0], ["M9", 170.56, 95.0],
    ["M9", 176.96, 83.0], ["M9", 176.96, 89.0], ["M9", 176.96, 95.0],
    ["M9", 164.16, 123.0], ["M9", 164.16, 129.0], ["M9", 164.16, 135.0],
    ["M9", 170.56, 123.0], ["M9", 170.56, 129.0], ["M9", 170.56, 135.0],
    ["M9", 176.96, 123.0], ["M9", 176.96, 129.0], ["M9", 176.96, 135.0],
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
names = ["penable"]
reason = "the slave decodes every access in its setup phase and answers in the access phase that APB4 always puts next, so the access phase needs no decode of its own"
