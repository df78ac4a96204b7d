{
  "top": "vtc_cluster",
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
    "build/fix/src/rtl/vtc_tile.sv",
    "build/fix/src/rtl/vtc_buffer_fifo.sv",
    "build/fix/src/rtl/vtc_credit_return.sv",
    "build/fix/src/rtl/vtc_in_buffer.sv",
    "build/fix/src/rtl/vtc_out_buffer.sv",
    "build/fix/src/rtl/vtc_strip_stage.sv",
    "build/fix/src/rtl/vtc_ring_endpoint.sv",
    "build/fix/src/rtl/vtc_ring_bridge.sv",
    "build/fix/src/rtl/vtc_controller.sv",
    "build/fix/src/rtl/vtc_reset_ctrl.sv",
    "build/fix/src/rtl/vtc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vtc_cluster_tb",
    "files": [
      "build/fix/src/tb/vtc_cluster_ring_master.sv",
      "build/fix/src/tb/vtc_cluster_stream_source.sv",
      "build/fix/src/tb/vtc_cluster_stream_sink.sv",
      "build/fix/src/tb/vtc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases/cluster_workload_in.hex",
      "build/metal/src/tests/cases/cluster_workload_out.hex",
      "build/metal/src/tests/cases/cluster_restart_out.hex",
      "build/metal/src/tests/cases/cluster_workload_config.hex",
      "build/metal/src/tests/cases/cluster_restart_config.hex",
      "build/metal/src/tests/cases/cluster_columns_script.hex",
      "build/metal/src/tests/cases/cluster_columns_in.hex",
      "build/metal/src/tests/cases/cluster_columns_out.hex",
      "build/metal/src/tests/cases/cluster_workload_saturate.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough +then=arbitration,stop_producer",
      "+test=ring_regs +cluster_id=1 +then=stop_backlog",
      "+test=ring_full +cluster_id=3 +then=stop_fabric_held,stop_output_held",
      "+test=reset_core +then=stop_two_producers",
      "+test=reset_ring +cluster_id=0 +then=stop_config_write",
      "+test=reset_both +then=stop_land_write",
      "+test=reset_sweep_core",
      "+test=reset_sweep_ring +cluster_id=1",
      "+test=fabric_skew +then=stop_unequal,stop_late_block",
      "+test=stop_restart +cluster_id=3",
      "+test=columns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/vtc_model.py",
  "macros": [
    "vtc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtc_cluster/config.mk",
    "sdc": [
      "constraints/vtc_cluster_1500.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
