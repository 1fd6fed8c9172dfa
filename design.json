{
  "top": "pfe",
  "files": [
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_page_in.sv",
    "rtl/pfe_splitter.sv",
    "rtl/pfe_term.sv",
    "rtl/pfe_lane.sv",
    "rtl/pfe_status.sv",
    "rtl/pfe_compactor.sv",
    "rtl/pfe_record_queue.sv",
    "rtl/pfe_dict_ram.sv",
    "rtl/pfe_dict_decoder.sv",
    "rtl/pfe_fifo_ram.sv",
    "rtl/pfe_host_fifo.sv",
    "rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_host",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb.sv"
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
      "+test=workload",
      "+test=random_selectivity",
      "+test=vectors",
      "+test=packets",
      "+test=backpressure",
      "+test=mixed +seed=1",
      "+test=core_reset,host_reset",
      "+test=joint_reset,close_resets",
      "+test=reset_edges",
      "+test=open_packet_resets",
      "+test=random_resets +seed=1",
      "+test=random_resets +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/test.sdc",
      "constraints/page_port.sdc",
      "constraints/host_port.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}