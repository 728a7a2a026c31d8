include = ["signoff/cdec.limits.toml", "signoff/cdec.bumps_pads.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cdec/1_synth.v"
odb = "build/cdec/11_final.odb"
gds = "build/cdec/11_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cdec.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cdec.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "the interface ignores descriptor bits 63:56 (reserved) and register address bits 1:0 (word-aligned byte address)"
