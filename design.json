{
  "top": "tehachapi_ebc",
  "files": [
    "rtl/ebc_pkg.sv",
    "rtl/ebc_clock_gate.sv",
    "rtl/ebc_edge_sram.sv",
    "rtl/ebc_partition_reset.sv",
    "rtl/ebc_edge_store.sv",
    "rtl/ebc_lane_slot_buffer.sv",
    "rtl/ebc_lane_walker.sv",
    "rtl/ebc_lane_rebuilder.sv",
    "rtl/ebc_lane_issuer.sv",
    "rtl/ebc_lane_brick_fifo.sv",
    "rtl/ebc_lane_checker.sv",
    "rtl/ebc_lane_report_buffer.sv",
    "rtl/ebc_lane.sv",
    "rtl/ebc_partition.sv",
    "rtl/ebc_spine_reset.sv",
    "rtl/ebc_shift_queue.sv",
    "rtl/ebc_round_robin.sv",
    "rtl/ebc_packet_parser.sv",
    "rtl/ebc_frame_control.sv",
    "rtl/ebc_request_queue.sv",
    "rtl/ebc_bank_arbiter.sv",
    "rtl/ebc_obstacle_bank.sv",
    "rtl/ebc_return_mux.sv",
    "rtl/ebc_crossbar.sv",
    "rtl/ebc_result_merge.sv",
    "rtl/ebc_spine.sv",
    "rtl/tehachapi_ebc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tehachapi_ebc_tb",
    "files": [
      "tb/ebc_ref_pkg.sv",
      "tb/tehachapi_ebc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": {
      "smoke": "+test=smoke +seed=1",
      "workload": "+test=workload +seed=1",
      "reset_1": "+test=reset +seed=1",
      "reset_2": "+test=reset +seed=2",
      "stalls": "+test=stalls +seed=1",
      "banks": "+test=banks +seed=1",
      "records": "+test=records +seed=1",
      "order": "+test=order +seed=1",
      "random_1": "+test=random +seed=1",
      "random_2": "+test=random +seed=2",
      "datapath": "+test=datapath +seed=1",
      "headers": "+test=headers +seed=1"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/ebc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "ebc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/tehachapi_ebc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bricks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
