{
  "top": "birzai_rde",
  "files": [
    "rtl/birzai_rde.v",
    "rtl/rde_bank.v",
    "rtl/rde_bank_datapath.v",
    "rtl/rde_bank_grant.v",
    "rtl/rde_bank_queue.v",
    "rtl/rde_clock_gate.v",
    "rtl/rde_core_control.v",
    "rtl/rde_core_port.v",
    "rtl/rde_crossbar.v",
    "rtl/rde_dispatcher.v",
    "rtl/rde_link_arbiter.v",
    "rtl/rde_link_buffer.v",
    "rtl/rde_link_mux.v",
    "rtl/rde_port_checker.v",
    "rtl/rde_read_decode.v",
    "rtl/rde_read_match.v",
    "rtl/rde_reg_crossing.v",
    "rtl/rde_registers.v",
    "rtl/rde_reorder_buffer.v",
    "rtl/rde_reorder_table.v",
    "rtl/rde_reset_sync.v",
    "rtl/rde_response_fifo.v",
    "rtl/rde_round_robin.v",
    "rtl/rde_scoreboard.v",
    "rtl/rde_slot_lookup.v",
    "rtl/rde_sram_256x128.v",
    "rtl/rde_sram_256x64.v",
    "rtl/rde_sync.v",
    "rtl/rde_tile.v",
    "rtl/rde_token_relay.v",
    "rtl/rde_write_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "birzai_rde_tb",
    "files": [
      "tb/rde_tb_pkg.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/rde_tb_reset_monitor.sv",
      "tb/rde_tb_parser.sv",
      "tb/rde_tb_display.sv",
      "tb/rde_tb_ahb.sv",
      "tb/rde_tb_scoreboard.sv",
      "tb/rde_tb_watchdog.sv",
      "tb/rde_tb_core.sv",
      "tb/birzai_rde_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_async +seed=3",
      "+test=reset_async +seed=11",
      "+test=pictures",
      "+test=links",
      "+test=readahead",
      "+test=registers",
      "+test=ret_ready",
      "+test=corners",
      "+test=wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rde_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/birzai_rde.func.sdc",
      "constraints/birzai_rde.shift.sdc"
    ]
  },
  "goal": {
    "figure": "border_read_cycles_x_outstanding",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
