{
  "top": "sma_top",
  "files": [
    "rtl/sma_pkg.sv",
    "rtl/common/sma_clock_gate.sv",
    "rtl/common/sma_clock_mux.sv",
    "rtl/common/sma_reset_sync.sv",
    "rtl/common/sma_sram_2p.sv",
    "rtl/common/sma_sync.sv",
    "rtl/lane/sma_lane_buffer.sv",
    "rtl/lane/sma_lane_drain.sv",
    "rtl/lane/sma_lane_entries.sv",
    "rtl/lane/sma_lane_fifo.sv",
    "rtl/lane/sma_lane_hold.sv",
    "rtl/lane/sma_lane_mbist.sv",
    "rtl/lane/sma_lane_multiplier.sv",
    "rtl/lane/sma_lane_pipeline.sv",
    "rtl/lane/sma_lane_ring_node.sv",
    "rtl/lane/sma_lane_status_sync.sv",
    "rtl/lane/sma_lane.sv",
    "rtl/top/sma_bist_control.sv",
    "rtl/top/sma_drain_control.sv",
    "rtl/top/sma_gather_node.sv",
    "rtl/top/sma_handshake_receive.sv",
    "rtl/top/sma_handshake_send.sv",
    "rtl/top/sma_hold.sv",
    "rtl/top/sma_ingress.sv",
    "rtl/top/sma_overflow_node.sv",
    "rtl/top/sma_overflow_stage.sv",
    "rtl/top/sma_reset_root.sv",
    "rtl/top/sma_result_stage.sv",
    "rtl/top/sma_ring_node.sv",
    "rtl/top/sma_round_robin.sv",
    "rtl/top/sma_scatter.sv",
    "rtl/top/sma_skid.sv",
    "rtl/top/sma_station.sv",
    "rtl/top/sma_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sma_tb",
    "files": [
      "tb/sma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain_rate",
      "+test=mbist,reset_control",
      "+test=mbist +sram_fault=gen_lane[5].u_lane.gen_data_store[2].u_data_store.gen_macro.u_macro,gen_lane[0].u_lane.u_tag_store.gen_macro.u_macro +fault_lane=5,0 +fault_macro=3,0",
      "+test=stim +case=random_a",
      "+test=stim +case=random_b +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stim +case=random_c +seed=3",
      "+test=stim +case=review",
      "+test=stim +case=resets +power_up_min +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring",
      "+test=collision",
      "+test=collision +late_credit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sma_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "sma_lane"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
