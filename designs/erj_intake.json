{
  "top": "erj_intake",
  "files": [
    "rtl/erj_pkg.sv",
    "rtl/erj_clock_gate.sv",
    "rtl/erj_intake_crossbar.sv",
    "rtl/erj_intake_matcher.sv",
    "rtl/erj_intake_output.sv",
    "rtl/erj_intake_queue.sv",
    "rtl/erj_intake_staging.sv",
    "rtl/erj_intake.sv"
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
      "rtl/erj_synchronizer.sv",
      "rtl/erj_ahb_control_sender.sv",
      "rtl/erj_ahb_slave.sv",
      "rtl/erj_ahb_status_receiver.sv",
      "rtl/erj_sram_64x256.sv",
      "rtl/erj_lane_cell_buffer.sv",
      "rtl/erj_lane_counter.sv",
      "rtl/erj_lane_credit.sv",
      "rtl/erj_lane_fetch.sv",
      "rtl/erj_lane_head.sv",
      "rtl/erj_lane_splicer.sv",
      "rtl/erj_lane_write_queue.sv",
      "rtl/erj_lane_store.sv",
      "rtl/erj_lane_window.sv",
      "rtl/erj_lane_skid.sv",
      "rtl/erj_lane_write_port.sv",
      "rtl/erj_lane.sv",
      "rtl/erj_reset_synchronizer.sv",
      "rtl/erj_top_control_receiver.sv",
      "rtl/erj_top_east_register.sv",
      "rtl/erj_top_status_sender.sv",
      "rtl/erj_tie_low.sv",
      "rtl/erj.sv",
      "tb/erj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_intake",
    "plusargs": [
      "+test=workload",
      "+test=random_lanes",
      "+test=fixed_lanes",
      "+test=out_of_order",
      "+test=bank_conflict",
      "+test=window",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/erj_intake/setup.tcl",
    "sdc": [
      "constraints/erj_intake.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
