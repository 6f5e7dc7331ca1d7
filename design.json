{
  "top": "brecon_chip",
  "files": [
    "rtl/brecon_sync2.sv",
    "rtl/brecon_rstsync.sv",
    "rtl/brecon_clkmux.sv",
    "rtl/brecon_clkgate.sv",
    "rtl/brecon_clkctl.sv",
    "rtl/brecon_sram_512x32.sv",
    "rtl/brecon_sram_512x16.sv",
    "rtl/brecon_link_rx.sv",
    "rtl/brecon_link_fifo.sv",
    "rtl/brecon_lane.sv",
    "rtl/brecon_slot_alloc.sv",
    "rtl/brecon_slot_array.sv",
    "rtl/brecon_put.sv",
    "rtl/brecon_merge.sv",
    "rtl/brecon_rs_enc.sv",
    "rtl/brecon_framer.sv",
    "rtl/brecon_spi.sv",
    "rtl/brecon_regs.sv",
    "rtl/brecon_core.sv",
    "rtl/brecon_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "clk_bx",   "period_ns": 24.95,  "target_ns": 24.95},
    {"port": "spi_sclk", "period_ns": 100,    "target_ns": 100},
    {"port": "scan_clk", "period_ns": 10,     "target_ns": 10}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_bx_n",  "active": "low", "sync": false},
    {"port": "rst_spi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "brecon_tb",
    "files": ["tb/brecon_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=order",
      "+test=timeout,absent_return,lagging_tile,absent_meets_start",
      "+test=malformed,restart_empty",
      "+test=reset_core",
      "+test=reset_bx",
      "+test=reset_spi",
      "+test=reset_all",
      "+test=spi_regs",
      "+test=test_mode",
      "+test=wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brecon.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["flow/sdc/func.sdc", "flow/sdc/shift.sdc", "flow/sdc/capture.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
