include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"
patience = 4

[files]
synth = "build/ldpc_engine/synth/1_synth.v"
odb = "build/ldpc_engine/final.odb"
gds = "build/ldpc_engine/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "ldpc_part"
lef = "build/ldpc_part/views/ldpc_part.lef"
gds = "build/ldpc_part/final.gds"
lib = { slow = "build/ldpc_part/views/ldpc_part_slow.lib", typical = "build/ldpc_part/views/ldpc_part_typical.lib", fast = "build/ldpc_part/views/ldpc_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldpc_engine.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout database after placement"
