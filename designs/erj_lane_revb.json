{
  "top": "erj_lane",
  "files": [
    "build/revb/rtl/erj_pkg.sv",
    "build/revb/rtl/erj_clock_gate.sv",
    "build/revb/rtl/erj_sram_64x256.sv",
    "build/revb/rtl/erj_lane_cell_buffer.sv",
    "build/revb/rtl/erj_lane_counter.sv",
    "build/revb/rtl/erj_lane_credit.sv",
    "build/revb/rtl/erj_lane_fetch.sv",
    "build/revb/rtl/erj_lane_head.sv",
    "build/revb/rtl/erj_lane_splicer.sv",
    "build/revb/rtl/erj_lane_write_queue.sv",
    "build/revb/rtl/erj_lane_store.sv",
    "build/revb/rtl/erj_lane_window.sv",
    "build/revb/rtl/erj_lane_skid.sv",
    "build/revb/rtl/erj_lane_write_port.sv",
    "build/revb/rtl/erj_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "erj_tb",
    "files": [
      "build/revb/rtl/erj_synchronizer.sv",
      "build/revb/rtl/erj_ahb_control_sender.sv",
      "build/revb/rtl/erj_ahb_slave.sv",
      "build/revb/rtl/erj_ahb_status_receiver.sv",
      "build/revb/rtl/erj_intake_crossbar.sv",
      "build/revb/rtl/erj_intake_matcher.sv",
      "build/revb/rtl/erj_intake_output.sv",
      "build/revb/rtl/erj_intake_queue.sv",
      "build/revb/rtl/erj_intake_staging.sv",
      "build/revb/rtl/erj_intake.sv",
      "build/revb/rtl/erj_reset_synchronizer.sv",
      "build/revb/rtl/erj_top_control_receiver.sv",
      "build/revb/rtl/erj_top_east_register.sv",
      "build/revb/rtl/erj_top_status_sender.sv",
      "build/revb/rtl/erj_tie_low.sv",
      "build/revb/rtl/erj.sv",
      "build/revb/tb/erj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random_lanes",
      "+test=fixed_lanes",
      "+test=out_of_order",
      "+test=bank_conflict",
      "+test=window+flag_ahead",
      "+test=drop",
      "+test=credits+reset_enable+reset_flag_clear",
      "+test=core_reset+reset_control",
      "+test=fabric_reset",
      "+test=registers+stray_cell",
      "+test=reference"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/erj_ref.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/erj_lane/setup.tcl",
    "sdc": [
      "constraints/erj_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
