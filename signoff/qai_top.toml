include = "signoff/qai_top.limits.toml"
design = "designs/qai_top.json"

[files]
synth = "build/synth/qai_top/qai_top.v"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The slice's views come from its own layout; until then the early run takes its RTL ports.
[[macro]]
name = "qai_slice"

[[mode]]
name = "func"
sdc = ["constraints/qai_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qai_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
