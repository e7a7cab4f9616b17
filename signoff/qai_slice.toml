include = "signoff/qai_slice.limits.toml"
design = "designs/qai_slice.json"

[files]
synth = "build/synth/qai_slice/qai_slice.v"
def = "build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.def"
gds = "build/pd3/qai_slice/results/asap7/qai_slice/base/6_final.gds"

# SCAN
# Chains are stitched after global placement. The RTL ties scan_out low and leaves
# scan_in unread, so the layout rewires both, and scan_en holds every flop in its
# functional path when compared with the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The layout reads a copy of the plane store's LEF whose M4 supply bars stop 96 nm short
# of the pin edge; the platform's bars stop 24 nm from the pins on their tracks.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/pd3/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/qai_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qai_slice.shift.sdc"]

# PORT BUDGETS
# The slice's ports face registers of the top in the spine. The budgets are derived in the plan's
# constraints section: 500 ps outside for plain links, and the beat_valid to beat_take round trip
# through the arbiter shared as 900 ps after beat_valid and 750 ps before beat_take.
[[timing.port]]
name = ["beat_take"]
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["beat_valid"]
modes = ["func"]
output_ns = [0.0, 0.9]
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
