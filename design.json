{
  "top": "dar_top",
  "files": [
    "rtl/dar_pkg.sv",
    "rtl/dar_sync.sv",
    "rtl/kit/ihp/dar_clk_div2.sv",
    "rtl/kit/ihp/dar_clk_gate.sv",
    "rtl/kit/ihp/dar_clk_mux.sv",
    "rtl/kit/ihp/dar_pad_in.sv",
    "rtl/kit/ihp/dar_pad_iovdd.sv",
    "rtl/kit/ihp/dar_pad_iovss.sv",
    "rtl/kit/ihp/dar_pad_out.sv",
    "rtl/kit/ihp/dar_pad_vdd.sv",
    "rtl/kit/ihp/dar_pad_vss.sv",
    "rtl/kit/ihp/dar_ram_bank.sv",
    "rtl/kit/ihp/dar_ram_dir.sv",
    "rtl/kit/ihp/dar_ram_hist.sv",
    "rtl/kit/ihp/dar_ram_queue.sv",
    "rtl/kit/ihp/dar_ram_ring.sv",
    "rtl/part/dar_fmt.sv",
    "rtl/part/dar_handq.sv",
    "rtl/part/dar_lane.sv",
    "rtl/part/dar_loop.sv",
    "rtl/part/dar_seq.sv",
    "rtl/dar_part.sv",
    "rtl/top/dar_alloc.sv",
    "rtl/top/dar_apb.sv",
    "rtl/top/dar_bcast.sv",
    "rtl/top/dar_capture.sv",
    "rtl/top/dar_clkrst.sv",
    "rtl/top/dar_ctrl.sv",
    "rtl/top/dar_detect.sv",
    "rtl/top/dar_dir.sv",
    "rtl/top/dar_recport.sv",
    "rtl/top/dar_regs.sv",
    "rtl/top/dar_symq.sv",
    "rtl/dar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "smp_clk",
      "period_ns": 19.53125,
      "target_ns": 19.53125
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dar_tb",
    "files": [
      "model/dar_model_pkg.sv",
      "tb/dar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rewrite +seed=2",
      "+test=idle",
      "+test=reset_core,reset_fifo",
      "+test=reset_apb",
      "+test=arrivals",
      "+test=link,handoff_lanes,handoff_burst +watchdog_us=900",
      "+test=regs,directory +sample_window",
      "+test=spreading",
      "+test=workload_release +seed=3 +sample_gap=50 +watchdog_us=600",
      "+test=slot_reuse,staged_free +watchdog_us=900",
      "+test=preamble_once,report_collection +watchdog_us=600"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dar_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dar_part",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dar_top/settings.tcl",
    "sdc": [
      "constraints/dar_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_rate_users",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
