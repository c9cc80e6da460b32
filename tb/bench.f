+incdir+tb
tb/rde_tb_pkg.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/rde_tb_reset_monitor.sv
tb/rde_tb_parser.sv
tb/rde_tb_display.sv
tb/rde_tb_ahb.sv
tb/rde_tb_scoreboard.sv
tb/rde_tb_watchdog.sv
tb/rde_tb_core.sv
tb/birzai_rde_tb.sv
