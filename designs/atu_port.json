{
  "top": "atu_port",
  "files": [
    "rtl/atu_sync.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_crossing_reset.sv",
    "rtl/atu_async_fifo.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_clock_mux.sv",
    "rtl/atu_port_check.sv",
    "rtl/atu_port_control.sv",
    "rtl/atu_port_core_side.sv",
    "rtl/atu_port_key_cache.sv",
    "rtl/atu_port_pipeline.sv",
    "rtl/atu_port_queue.sv",
    "rtl/atu_port_response.sv",
    "rtl/atu_port_status.sv",
    "rtl/atu_port_utlb.sv",
    "rtl/atu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "rtl/atu_sram_256x128.sv",
      "rtl/atu_passthrough_stage.sv",
      "rtl/atu_passthrough.sv",
      "rtl/atu_ahb_regs.sv",
      "rtl/atu_top_arbiter.sv",
      "rtl/atu_top_axi_read.sv",
      "rtl/atu_top_cache_ctrl.sv",
      "rtl/atu_top_config.sv",
      "rtl/atu_top_core.sv",
      "rtl/atu_top_counters.sv",
      "rtl/atu_top_fill_bus.sv",
      "rtl/atu_top_inv_engine.sv",
      "rtl/atu_top_inv_match.sv",
      "rtl/atu_top_lookup.sv",
      "rtl/atu_top_round_robin.sv",
      "rtl/atu_top_sweep.sv",
      "rtl/atu_top_walk_slot.sv",
      "rtl/atu_top_walker.sv",
      "rtl/atu_top.sv",
      "tb/atu_tb_pkg.sv",
      "tb/atu_tb_scenario.sv",
      "tb/atu_tb_port.sv",
      "tb/atu_tb_axi.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=inv_race",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=port_reset",
      "+test=pages_faults",
      "+test=backpressure",
      "+test=inv_stream",
      "+test=inv_stall",
      "+test=regs",
      "+test=page_size_change"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu_port.cfg.tcl",
    "sdc": [
      "flow/sdc/atu_port.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
