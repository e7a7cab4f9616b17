include = ["signoff/qai_top.limits.toml", "signoff/qai_top.power.toml"]
name = "qai_top_eco"
design = "designs/qai_top_eco.json"

# The routed change; a trial run reads another folder with -D change=FOLDER.
[vars]
change = "build/eco/route"

[files]
synth = "build/eco/synth/qai_top.v"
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
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req*", "u_regs.access_ack*", "u_regs.core_ready*"]
reason = "the four-phase request and acknowledge, and the core-ready flag, each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write*", "u_ring.access_addr*", "u_ring.access_wdata*", "u_regs.access_rdata*", "u_regs.access_error*", "spare_003_ff0"]
reason = "request and response words are held stable from before the request (or acknowledge) rises until after it falls, and are read only once the synchronized handshake has arrived; after the metal-only change the ring-domain spare flip-flop spare_003_ff0 holds access_wdata[2], and no other spare flip-flop may cross"

# METAL-ONLY CHANGE
# The change starts from the base's routed top and may only rewire spare cells on the layers
# that its route uses (M1 for the via pads on the cells' pins, M2 to M7 and their vias). V7,
# M8 and M9, the cells and fill, the clock tree, the ports, pins, pin order and outline stay
# as they were.
[frozen]
start = "build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the y-up ddy convention is made on the routed top of the release 1.2 base by wiring spare cells only"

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
