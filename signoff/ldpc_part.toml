include = "signoff/ldpc_part.limits.toml"
design = "designs/ldpc_part.json"

[files]
synth = "build/ldpc_part/synth/1_synth.v"
odb = "build/ldpc_part/final.odb"
gds = "build/ldpc_part/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_part.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout database after placement"
