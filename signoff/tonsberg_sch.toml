include = "signoff/tonsberg_sch.limits.toml"
design = "design.json"
# The timing audit queries every one of the 1,561 ports before and after the exceptions, which
# took more than the default hour at 107,000 instances.
patience = 3

[files]
synth = "build/tonsberg_sch/synth.v"
def = "build/tonsberg_sch/final.def"
gds = "build/tonsberg_sch/final.gds"

# Release 1.1 is a functional ECO on the routed layout of release 1.0, which the flow rebuilds
# from the released RTL under build/base. The ports, pins, outline, clock tree and power straps
# stay as they were, so chip integration only swaps the views.
[frozen]
start = "build/base/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# The chip's bumps sit over the M9 straps, each rail's 50 um apart, VSS offset from VDD by half
# the pitch in both directions. Each bump feeds the strap of its rail under it.
[power]
sources.VDD = [["M9", 23.68, 25.0], ["M9", 77.68, 25.0], ["M9", 120.88, 25.0], ["M9", 174.88, 25.0], ["M9", 228.88, 25.0], ["M9", 23.68, 75.0], ["M9", 77.68, 75.0], ["M9", 120.88, 75.0], ["M9", 174.88, 75.0], ["M9", 228.88, 75.0], ["M9", 23.68, 124.0], ["M9", 77.68, 124.0], ["M9", 120.88, 124.0], ["M9", 174.88, 124.0], ["M9", 228.88, 124.0]]
sources.VSS = [["M9", 5.28, 50.0], ["M9", 48.48, 50.0], ["M9", 102.48, 50.0], ["M9", 145.68, 50.0], ["M9", 199.68, 50.0], ["M9", 242.88, 50.0], ["M9", 5.28, 100.0], ["M9", 48.48, 100.0], ["M9", 102.48, 100.0], ["M9", 145.68, 100.0], ["M9", 199.68, 100.0], ["M9", 242.88, 100.0]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

# The ring's own ports (ring_rst_n, ring_in, ring_shift, ring_capture, ring_update and
# ring_out) are timed on ring_clk with input and output delays and reach only ring_clk
# registers, so they are no asynchronous inputs and need no entry.

[[crossing]]
scheme = "synchroniser"
from = ["u_cr.update_request", "u_cr.capture_request", "u_cr.update_acknowledge", "u_cr.capture_acknowledge"]
reason = "four-phase handshakes of the ring: each request leaves ring_clk and each acknowledge leaves clk through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cr.update_held", "u_cr.snapshot_config", "u_cr.snapshot_counter*"]
reason = "the held configuration and the counter snapshot stay stable while their request or acknowledge is up, and are loaded only through clock gates that the synchronized handshake opens"
