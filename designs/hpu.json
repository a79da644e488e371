{
  "top": "hpu",
  "files": [
    "rtl/common/hpu_bank_ram.sv",
    "rtl/common/hpu_clock_gate.sv",
    "rtl/common/hpu_clock_mux.sv",
    "rtl/common/hpu_core_reset_sync.sv",
    "rtl/common/hpu_queue_rf.sv",
    "rtl/common/hpu_reset_mux.sv",
    "rtl/common/hpu_reset_sync.sv",
    "rtl/common/hpu_sync2.sv",
    "rtl/part/hpu_bank.sv",
    "rtl/part/hpu_bank_arbiter.sv",
    "rtl/part/hpu_bank_compare.sv",
    "rtl/part/hpu_bank_queue.sv",
    "rtl/part/hpu_bank_result.sv",
    "rtl/part/hpu_part.sv",
    "rtl/part/hpu_part_pick.sv",
    "rtl/part/hpu_part_steer.sv",
    "rtl/top/hpu.sv",
    "rtl/top/hpu_crc32c.sv",
    "rtl/top/hpu_input.sv",
    "rtl/top/hpu_lane.sv",
    "rtl/top/hpu_lane_entry.sv",
    "rtl/top/hpu_lane_pick.sv",
    "rtl/top/hpu_mbist.sv",
    "rtl/top/hpu_mode_ctrl.sv",
    "rtl/top/hpu_output.sv",
    "rtl/top/hpu_regport.sv",
    "rtl/top/hpu_regs.sv",
    "rtl/top/hpu_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpu_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_R.v",
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cells/INVx2_ASAP7_75t_R.v",
      "tb/hpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=latency",
      "+test=power_virus",
      "+test=functional",
      "+test=chains",
      "+test=core_reset,clear_busy,reg_core_reset",
      "+test=reg_reset",
      "+test=tap",
      "+test=mbist",
      "+test=build_probe",
      "+test=review",
      "+test=mbist_fault +fault_ram=17:5 +fault_rf=9:63"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpu_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "tb/macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.v"
    },
    {
      "name": "hpu_part",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hpu_func.sdc"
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
