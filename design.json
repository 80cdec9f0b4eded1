{
  "top": "nr_demosaic",
  "files": [
    "rtl/sram_line.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/raw_line_buffer.v",
    "rtl/raw_window.v",
    "rtl/patch_distance.v",
    "rtl/patch_weight.v",
    "rtl/nr_normalize.v",
    "rtl/dm_line_buffer.v",
    "rtl/dm_window.v",
    "rtl/dm_direction.v",
    "rtl/dm_interpolate.v",
    "rtl/stream_control.v",
    "rtl/ahb_slave.v",
    "rtl/settings.v",
    "rtl/nr_demosaic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nr_demosaic_tb",
    "files": [
      "tb/nr_demosaic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sensor",
      "+test=phases",
      "+test=sizes",
      "+test=gaps +seed=1 +reseed=7",
      "+test=errors",
      "+test=update",
      "+test=core_reset",
      "+test=power_up",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=status_error"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nr_demosaic_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Single-Sensor Imaging: Methods and Applications for Digital Cameras (R. Lukac, ed., CRC Press, 2009)"
    ]
  }
}
