include = "signoff/ctt_top.limits.toml"
design = "designs/ctt_top.json"

[files]
synth = "build/ctt_top/synth.v"
odb = "build/ctt_top/final.odb"
gds = "build/ctt_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]
