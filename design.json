{
  "top": "sfg",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_pulse.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_2c_128x64.sv",
    "rtl/front_pkg.sv",
    "rtl/gray_counter.sv",
    "rtl/line_store.sv",
    "rtl/lsw.sv",
    "rtl/window.sv",
    "rtl/filter.sv",
    "rtl/packer.sv",
    "rtl/readout_fetch.sv",
    "rtl/readout_mirror.sv",
    "rtl/readout.sv",
    "rtl/timing_gen.sv",
    "rtl/apb_regs.sv",
    "rtl/sfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_mir",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_act",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mir_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_act_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfg_tb",
    "files": [
      "tb/sfg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=readout",
      "+test=rewrite",
      "+test=frames",
      "+test=loop",
      "+test=smallest",
      "+test=rounding",
      "+test=recovery",
      "+test=crossings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_filter_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
