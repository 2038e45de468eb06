include = "signoff/ctt_chan.limits.toml"
design = "designs/ctt_chan.json"

[files]
synth = "build/ctt_chan/synth.v"
odb = "build/ctt_chan/final.odb"
gds = "build/ctt_chan/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]
