{
  "top": "vtc_tile",
  "files": [
    "build/fix/src/rtl/vtc_clock_gate.sv",
    "build/fix/src/rtl/vtc_sync.sv",
    "build/fix/src/rtl/vtc_credit_counter.sv",
    "build/fix/src/rtl/vtc_link_fifo.sv",
    "build/fix/src/rtl/vtc_switch.sv",
    "build/fix/src/rtl/vtc_store.sv",
    "build/fix/src/rtl/vtc_multiplier.sv",
    "build/fix/src/rtl/vtc_lane.sv",
    "build/fix/src/rtl/vtc_stream_in.sv",
    "build/fix/src/rtl/vtc_stream_out.sv",
    "build/fix/src/rtl/vtc_sequencer.sv",
    "build/fix/src/rtl/vtc_tile_regs.sv",
    "build/fix/src/rtl/vtc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vtc_tile_tb",
    "files": [
      "build/fix/src/tb/vtc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases/tile_workload.hex",
      "build/metal/src/tests/cases/tile_arith.hex",
      "build/metal/src/tests/cases/tile_hazards.hex",
      "build/metal/src/tests/cases/tile_conflicts.hex",
      "build/metal/src/tests/cases/tile_backpressure.hex",
      "build/metal/src/tests/cases/tile_stop.hex",
      "build/metal/src/tests/cases/tile_reset.hex",
      "build/metal/src/tests/cases/tile_skew.hex",
      "build/metal/src/tests/cases/tile_random1.hex",
      "build/metal/src/tests/cases/tile_random2.hex",
      "build/metal/src/tests/cases/tile_random3.hex",
      "build/metal/src/tests/cases/tile_saturate.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=hazards",
      "+test=conflicts",
      "+test=backpressure",
      "+test=stop +then=arbitration,closed_link",
      "+test=reset +then=stopped_lands",
      "+test=skew",
      "+test=random1",
      "+test=random2",
      "+test=random3",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/vtc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtc_tile/config.mk",
    "sdc": [
      "constraints/vtc_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
