include = ["signoff/birzai_rde.limits.toml", "signoff/birzai_rde.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/birzai_rde/synth/synth.v"
def = "build/birzai_rde/layout/final.def"
gds = "build/birzai_rde/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/birzai_rde.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/birzai_rde.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "rde_tile"
lef = "build/rde_tile/views/rde_tile.lef"
gds = "build/rde_tile/final.gds"
lib = { slow = "build/rde_tile/views/rde_tile_ss.lib", typical = "build/rde_tile/views/rde_tile_tt.lib", fast = "build/rde_tile/views/rde_tile_ff.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_hsize"]
reason = "the slave ignores HSIZE and takes every access as a 32-bit word (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst"]
reason = "the slave ignores HBURST and takes each beat as a single word access (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hprot"]
reason = "the slave ignores HPROT and answers every access alike (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are addressed by word at HADDR[11:2], so the byte address bits are not read (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when HTRANS[1] is high, and a sequential one like a non-sequential one (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 7, so HWDATA[31:8] are ignored (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["row_start_token[1]", "row_start_token[2]", "row_start_token[3]", "row_start_token[4]", "row_start_token[5]", "row_start_token[6]", "row_start_token[7]", "row_start_token[8]", "row_start_token[9]", "row_start_token[10]", "row_start_token[11]", "row_start_token[12]", "row_start_token[13]", "row_start_token[14]", "row_start_token[15]"]
reason = "bits 15:1 of the row start token are reserved and ignored (doc/interface.rst, Tokens)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
