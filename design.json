{
  "top": "ranomafana_ders",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/det_fifo.sv",
    "rtl/line_writer.sv",
    "rtl/line_tracker.sv",
    "rtl/map_range_check.sv",
    "rtl/column_mapper.sv",
    "rtl/line_reader.sv",
    "rtl/interpolator.sv",
    "rtl/coefficient_table.sv",
    "rtl/register_file.sv",
    "rtl/output_stage.sv",
    "rtl/ranomafana_ders.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_food",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "ref_bag",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_det",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_det_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ranomafana_ders_tb",
    "files": [
      "tb/ranomafana_ders_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=baggage",
      "+test=clocks",
      "+test=back_pressure",
      "+test=host",
      "+test=resets",
      "+test=powerup",
      "+test=errors",
      "+test=sweeps",
      "+test=review",
      "+test=map_range"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ranomafana_ders.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/food.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
