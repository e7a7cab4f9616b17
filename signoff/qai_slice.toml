include = "signoff/qai_slice.limits.toml"
design = "designs/qai_slice.json"

[files]
synth = "build/synth/qai_slice/qai_slice.v"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/qai_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qai_slice.shift.sdc"]
