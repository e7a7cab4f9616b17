include = ["signoff/qai_top.limits.toml", "signoff/qai_top.power.toml"]
name = "qai_top_eco2"
design = "designs/qai_top_eco2.json"

# The routed change; a trial run reads another folder with -D change=FOLDER.
[vars]
change = "build/eco2/route"

[files]
synth = "build/eco2/synth/qai_top.v"
def = "$change/final.def"
gds = "$change/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The platform's LEF draws its M4 supply bars 24 nm from the signal pins; the layout reads a
# run-time copy with the bars pulled back, as flow/macro_lef.py writes it.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/pd3/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The slice is read through the hand-off's copies of its views (make handoff), the files that
# chip integration gets.
[[macro]]
name = "qai_slice"
lef = "build/handoff/qai_slice/qai_slice.lef"
gds = "build/handoff/qai_slice/qai_slice.gds"
lib = { slow = "build/handoff/qai_slice/qai_slice_slow.lib", typical = "build/handoff/qai_slice/qai_slice_typ.lib", fast = "build/handoff/qai_slice/qai_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/qai_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qai_top_eco.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously at its pin and enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_q", "spare_001_ff0"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously at its pin and held low for at least four ring_clk cycles; it enters the ring domain through u_ring_reset_sync and, since the second metal-only change, the core domain through spare_001_ff0 and spare_001_ff1, two flip-flops of one spare group on a leaf of clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req*", "u_regs.access_ack*", "u_regs.core_ready*"]
reason = "the four-phase request and acknowledge, and the core-ready flag, each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write*", "u_ring.access_addr*", "u_ring.access_wdata*", "u_regs.access_rdata*", "u_regs.access_error*", "spare_003_ff0"]
reason = "request and response words are held stable from before the request (or acknowledge) rises until after it falls, and are read only once the synchronized handshake has arrived; after the metal-only change the ring-domain spare flip-flop spare_003_ff0 holds access_wdata[2], and no other spare flip-flop may cross"

# METAL-ONLY CHANGE
# The second change starts from release 1.3's routed changed top and may only rewire spare cells
# on the layers that its route uses (M1 for the via pads on the cells' pins, M2 to M4 and their
# vias). The cells and fill, the clock tree, the ports, pins, pin order, outline and every other
# layer stay as release 1.3 left them.
[frozen]
start = "build/eco/route/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the power-up reset order is fixed on the routed top of release 1.3 by wiring spare cells only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
