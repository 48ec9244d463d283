{
  "top": "pfs",
  "files": [
    "build/pfs_eco/src/rtl/pfs_pkg.sv",
    "build/pfs_eco/src/rtl/pfs_reset_sync.sv",
    "build/pfs_eco/src/rtl/pfs_clock_gate.sv",
    "build/pfs_eco/src/rtl/pfs_sram_256x128.sv",
    "build/pfs_eco/src/rtl/pfs_regfile_32x46.sv",
    "build/pfs_eco/src/rtl/pfs_fault_intake.sv",
    "build/pfs_eco/src/rtl/pfs_page_extractor.sv",
    "build/pfs_eco/src/rtl/pfs_page_table.sv",
    "build/pfs_eco/src/rtl/pfs_page_request.sv",
    "build/pfs_eco/src/rtl/pfs_waiter_tracker.sv",
    "build/pfs_eco/src/rtl/pfs_replay_buffer.sv",
    "build/pfs_eco/src/rtl/pfs_replay_engine.sv",
    "build/pfs_eco/src/rtl/pfs_control_regs.sv",
    "build/pfs_eco/src/rtl/pfs_return_bus.sv",
    "build/pfs_eco/src/rtl/pfs.sv"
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
      "build/pfs_eco/src/tb/pfs_tb.sv"
    ],
    "inc": [
      "build/pfs_eco/src/tb"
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
      "+test=errors,eco_failure +seed=5,23",
      "+test=stale,eco_stale +seed=6,25",
      "+test=full,full_joins +seed=7,14",
      "+test=joins,eco_join +seed=8,24",
      "+test=power_up,core_reset,eco_core_reset +seed=16,9,26 +verilator+rand+reset+1",
      "+test=power_up,axi_reset,eco_twice +seed=16,10,22 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers,eco_success +seed=11,21",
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
