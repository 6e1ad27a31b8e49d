{
  "top": "qmv",
  "files": [
    "rtl/qmv_bank_arbiter.sv",
    "rtl/qmv_commit_unit.sv",
    "rtl/qmv_config_xfer.sv",
    "rtl/qmv_control.sv",
    "rtl/qmv_core_config.sv",
    "rtl/qmv_core_guard.sv",
    "rtl/qmv_counters.sv",
    "rtl/qmv_crc16.sv",
    "rtl/qmv_crc32c.sv",
    "rtl/qmv_engine.sv",
    "rtl/qmv_epoch.sv",
    "rtl/qmv_forward.sv",
    "rtl/qmv_path_map.sv",
    "rtl/qmv_path_split.sv",
    "rtl/qmv_race_select.sv",
    "rtl/qmv_reset_sync.sv",
    "rtl/qmv_ring_guard.sv",
    "rtl/qmv_ring_node.sv",
    "rtl/qmv_ring_regs.sv",
    "rtl/qmv_rx_pipe.sv",
    "rtl/qmv_skid.sv",
    "rtl/qmv_snapshot.sv",
    "rtl/qmv_snapshot_request.sv",
    "rtl/qmv_state_bank.sv",
    "rtl/qmv_sweep.sv",
    "rtl/qmv_sync.sv",
    "rtl/qmv_token_arbiter.sv",
    "rtl/qmv_token_bank.sv",
    "rtl/qmv_token_forward.sv",
    "rtl/qmv_tx_commit_unit.sv",
    "rtl/qmv_tx_port.sv",
    "rtl/qmv_tx_priority.sv",
    "rtl/qmv_verdict_fifo.sv",
    "rtl/qmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qmv_tb",
    "files": [
      "tb/qmv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=migration",
      "+test=same_path",
      "+test=conflicts",
      "+test=sweep",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=random +seed=7",
      "+test=status_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qmv_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "grades/qmv-1200/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
