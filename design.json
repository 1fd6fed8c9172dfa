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
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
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
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pfe_func.sdc"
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