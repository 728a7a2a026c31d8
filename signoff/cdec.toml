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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "decoder reset input, asynchronous to clk; asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset input, asynchronous to reg_clk; asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_request", "u_regs.cross_ack", "u_reset_sync.logic_reset"]
reason = "the register handshake's request and acknowledge levels and the decoder reset level, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_write", "u_regs.cross_word", "u_regs.cross_data"]
reason = "access held by the register side until the handshake ends; the decoder side takes it only once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_read_data"]
reason = "read data held by the decoder side until the handshake ends; the register side takes it only once the synchronized acknowledge rises"
