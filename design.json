{
  "top": "pfs",
  "files": [
    "rtl/pfs_pkg.sv",
    "rtl/pfs_reset_sync.sv",
    "rtl/pfs_clock_gate.sv",
    "rtl/pfs_sram_256x128.sv",
    "rtl/pfs_regfile_32x46.sv",
    "rtl/pfs_fault_intake.sv",
    "rtl/pfs_page_extractor.sv",
    "rtl/pfs_page_table.sv",
    "rtl/pfs_page_request.sv",
    "rtl/pfs_waiter_tracker.sv",
    "rtl/pfs_replay_buffer.sv",
    "rtl/pfs_replay_engine.sv",
    "rtl/pfs_control_regs.sv",
    "rtl/pfs_return_bus.sv",
    "rtl/pfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfs_tb",
    "files": [
      "tb/pfs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,sustained +seed=1,15",
      "+test=burst +seed=2",
      "+test=latency +seed=3",
      "+test=backpressure,replay_holds +seed=4,13",
      "+test=errors +seed=5",
      "+test=stale +seed=6",
      "+test=full,full_joins +seed=7,14",
      "+test=joins +seed=8",
      "+test=power_up,core_reset +seed=16,9 +verilator+rand+reset+1",
      "+test=power_up,axi_reset +seed=16,10 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +seed=11",
      "+test=entries +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "checkpoint_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
