{
  "top": "fcs_sched",
  "files": [
    "rtl/fcs_pkg.sv",
    "rtl/common/fcs_clock_gate.sv",
    "rtl/common/fcs_ram_256x32.sv",
    "rtl/common/fcs_ram_64x256.sv",
    "rtl/sched/fcs_drr_pick.sv",
    "rtl/sched/fcs_prefix_or16.sv",
    "rtl/sched/fcs_flow_bank.sv",
    "rtl/sched/fcs_flow_port.sv",
    "rtl/sched/fcs_room_scan.sv",
    "rtl/sched/fcs_flow_table.sv",
    "rtl/sched/fcs_port_shaper.sv",
    "rtl/sched_tx/fcs_crc32_update96.sv",
    "rtl/sched/fcs_rx_parser.sv",
    "rtl/sched/fcs_sched_regs.sv",
    "rtl/sched_tx/fcs_close_queue.sv",
    "rtl/sched_tx/fcs_bundle_builder.sv",
    "rtl/sched_tx/fcs_crc32_update128.sv",
    "rtl/sched_tx/fcs_frame_queue.sv",
    "rtl/sched_tx/fcs_frame_transmitter.sv",
    "rtl/sched_tx/fcs_reissue_queue.sv",
    "rtl/sched_tx/fcs_request_queue.sv",
    "rtl/sched_tx/fcs_notice_sequencer.sv",
    "rtl/sched_tx/fcs_window_table.sv",
    "rtl/sched_tx/fcs_sched_tx.sv",
    "rtl/fcs_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.024,
      "target_ns": 1.024
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fcs_tb",
    "files": [
      "rtl/common/fcs_ram_256x64.sv",
      "rtl/common/fcs_regfile_128x64.sv",
      "rtl/ledger/fcs_ledger_audit_queue.sv",
      "rtl/ledger/fcs_ledger_drain.sv",
      "rtl/ledger/fcs_ledger_engine.sv",
      "rtl/ledger/fcs_ledger_intake.sv",
      "rtl/ledger/fcs_ledger_log.sv",
      "rtl/ledger/fcs_secded_encode.sv",
      "rtl/ledger/fcs_secded_decode.sv",
      "rtl/ledger/fcs_ledger_pipeline.sv",
      "rtl/ledger/fcs_ledger_registers.sv",
      "rtl/ledger/fcs_ledger_remotes.sv",
      "rtl/ledger/fcs_ledger_timers.sv",
      "rtl/top/fcs_axil_slave.sv",
      "rtl/top/fcs_clock_unit.sv",
      "rtl/top/fcs_event_counters.sv",
      "rtl/top/fcs_register_file.sv",
      "rtl/top/fcs_router.sv",
      "rtl/top/fcs_sensor_interface.sv",
      "rtl/fcs_ledger.sv",
      "rtl/fcs_top.sv",
      "tb/fcs_tb_pkg.sv",
      "tb/fcs_tb_axil_master.sv",
      "tb/fcs_tb_mac_rx.sv",
      "tb/fcs_tb_mac_tx.sv",
      "tb/fcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_sched",
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=resets",
      "+test=axil",
      "+test=window",
      "+test=loss",
      "+test=errors",
      "+test=flows",
      "+test=shaper",
      "+test=ecc",
      "+test=stress",
      "+test=priority"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcs_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/fcs_sched.mk",
    "sdc": [
      "flow/constraints/fcs_sched_func.sdc",
      "flow/constraints/fcs_sched_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
