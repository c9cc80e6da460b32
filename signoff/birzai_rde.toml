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

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "rst_core_n is synchronized on clk_core by the two-flop u_core_reset_sync, whose second stage feeds the distribution register"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["core_reset_distributed_n"]
modes = ["func"]
reason = "synthesis built the reset bypass ahead of the distribution register as a mux with a consensus term, (~test_mode | rst_core_n) & (test_mode | stage2) & (rst_core_n | stage2). With test_mode held at 0 this is stage2 alone, and rst_core_n can't change the register's input"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "rst_fabric_n is synchronized on clk_fabric by the two-flop u_fabric_reset_sync, whose second stage feeds fabric_run"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.request", "u_reg_crossing.ack"]
reason = "the register crossing's request and acknowledge are single registered levels, each taken into the other clock by a two-flop synchronizer (u_request_sync, u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.held_word"]
reason = "the held word is loaded with the request and is stable until its acknowledge returns. The core side takes it (into CTRL, WIDTH, CMD and the response) only on core_command, which follows the request through its two synchronizer stages"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.response"]
reason = "the response is written once, at the edge that raises the acknowledge, and holds until the next request. The fabric side takes it into hrdata, hresp, hreadyout and its state only once the acknowledge has passed u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_run"]
to = ["u_registers.u_core_run_sync.stage1"]
reason = "core_run is one register, the core side's landing reset. The fabric side reads it as a level, only through the two-flop u_core_run_sync (STATUS.CORE_IN_RESET and the refusal of core writes)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_in[99:4] each reach only the scan mux of a tile chain's first flop, which scan_en, held at 0 in this mode, keeps on its functional input. No register takes them"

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
