{
  "top": "falcon_foe",
  "files": [
    "rtl/foe_pkg.sv",
    "rtl/foe_clock_gate.sv",
    "rtl/foe_reset_sync.sv",
    "rtl/foe_reset_sync_async.sv",
    "rtl/foe_sram_128x64.sv",
    "rtl/foe_sram_256x32.sv",
    "rtl/foe_sram_256x64.sv",
    "rtl/foe_capture.sv",
    "rtl/foe_broadcast.sv",
    "rtl/foe_lane.sv",
    "rtl/foe_metric.sv",
    "rtl/foe_refine.sv",
    "rtl/foe_sequencer.sv",
    "rtl/foe_registers.sv",
    "rtl/falcon_foe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "falcon_foe_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/falcon_foe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track_gaps",
      "+test=edges",
      "+test=fullscale",
      "+test=capture",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=lock_loss",
      "+test=backlog",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/falcon_foe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_acq_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Progetto ed ottimizzazione di un filtro FIR mediante cascata di celle biquadratiche"
    ]
  }
}
