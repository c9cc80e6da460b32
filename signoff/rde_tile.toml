include = "signoff/rde_tile.limits.toml"
design = "designs/rde_tile.json"

[files]
synth = "build/rde_tile/synth/synth.v"
def = "build/rde_tile/layout/final.def"
gds = "build/rde_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rde_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rde_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["core_wr_header[27]", "core_wr_header[28]", "core_wr_header[29]", "core_wr_header[30]", "core_wr_header[31]",
         "core_rd_addr[27]", "core_rd_addr[28]", "core_rd_addr[29]", "core_rd_addr[30]", "core_rd_addr[31]"]
reason = "bits 31:27 of a core's write header and read address are reserved and ignored (doc/interface.rst, Headers)"

[[allow]]
what = "unread_input"
names = ["bwr_req[24]", "bwr_req[25]", "bwr_req[26]"]
reason = "the write link's request is 24 bits in a 27-bit field; every port drives bits 26:24 with 0 (rde_core_port.v) and the bank reads none of them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the tile's interface the same as the top's test controls"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = ["pwr_grant", "bret_grant"]
modes = ["func"]
input_ns = [0.04, 0.34]

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [-0.060, 0.385]
output_ns = [-0.015, 0.35]

[[timing.port]]
name = ["pwr_*", "prd_*", "pret_*", "pack*", "bwr_*", "brd_*", "bret_*", "back*"]
modes = ["func"]
input_ns = [0.04, 0.704]
output_ns = [-0.015, 0.704]

[[timing.port]]
name = ["rst_core_n", "tok_*", "ctl_*", "stat_*"]
modes = ["func"]
input_ns = [0.005, 0.38]
output_ns = [-0.015, 0.38]

[[timing.port]]
name = ["tile_id*", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.005, 0.38]
output_ns = [-0.015, 0.38]

[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [-0.060, 4.0]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = ["pret_*", "pack*", "bwr_*", "brd_*", "pwr_grant", "bret_grant"]
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.005, 4.0]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
