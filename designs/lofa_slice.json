{
  "top": "lofa_slice",
  "files": [
    "rtl/lofa_pkg.sv",
    "rtl/common/lofa_clock_gate.sv",
    "rtl/common/lofa_reset_sync.sv",
    "rtl/common/lofa_sram_256x128.sv",
    "rtl/common/lofa_sram_256x64.sv",
    "rtl/common/lofa_sync2.sv",
    "rtl/lane/lofa_lane.sv",
    "rtl/lane/lofa_lane_config.sv",
    "rtl/lane/lofa_lane_fifo.sv",
    "rtl/lane/lofa_lane_header.sv",
    "rtl/lane/lofa_lane_lookup.sv",
    "rtl/lane/lofa_lane_parser.sv",
    "rtl/lane/lofa_lane_shifter.sv",
    "rtl/slice/lofa_lane_counters.sv",
    "rtl/slice/lofa_map.sv",
    "rtl/slice/lofa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lofa_iwf_tb",
    "files": [
      "rtl/lofa_pkg.sv",
      "rtl/lofa_iwf.sv",
      "rtl/search/lofa_endpoint_bank.sv",
      "rtl/search/lofa_lru_arbiter.sv",
      "rtl/search/lofa_mac_bank.sv",
      "rtl/search/lofa_search.sv",
      "rtl/search/lofa_search_lane.sv",
      "rtl/top/lofa_aging.sv",
      "rtl/top/lofa_config.sv",
      "rtl/top/lofa_endpoint_port.sv",
      "rtl/top/lofa_event_counter.sv",
      "rtl/top/lofa_learn_queue.sv",
      "rtl/top/lofa_reference.sv",
      "rtl/top/lofa_reset_tree.sv",
      "rtl/top/lofa_table_writer.sv",
      "tb/lofa_iwf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/workload256.hex",
      "tests/cases/one_endpoint.hex",
      "tests/cases/frames.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/config.hex",
      "tests/cases/learning.hex",
      "tests/cases/short.hex",
      "tests/cases/reset.hex",
      "tests/cases/reset_random.hex"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=workload256",
      "+test=one_endpoint",
      "+test=frames",
      "+test=backpressure",
      "+test=config",
      "+test=learning",
      "+test=short",
      "+test=reset",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lofa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lofa_slice.mk",
    "sdc": [
      "constraints/lofa_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
