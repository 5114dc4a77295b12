{
  "top": "tia_channel",
  "files": [
    "rtl/common/tia_clock_gate.v",
    "rtl/common/tia_clock_mux.v",
    "rtl/common/tia_reset_sync.v",
    "rtl/common/tia_sram_512x32.v",
    "rtl/common/tia_sram_512x64.v",
    "rtl/common/tia_sync.v",
    "rtl/channel/tia_bist.v",
    "rtl/channel/tia_calibration.v",
    "rtl/channel/tia_channel.v",
    "rtl/channel/tia_clock_recovery.v",
    "rtl/channel/tia_event_stage.v",
    "rtl/channel/tia_gated_register.v",
    "rtl/channel/tia_mtie.v",
    "rtl/channel/tia_record_bank.v",
    "rtl/channel/tia_record_control.v",
    "rtl/channel/tia_registers.v",
    "rtl/channel/tia_square.v",
    "rtl/channel/tia_square_level.v",
    "rtl/channel/tia_sram_scheduler.v",
    "rtl/channel/tia_statistics.v",
    "rtl/channel/tia_tdev.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.4745,
      "target_ns": 8.4745
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tia_tb",
    "files": [
      "rtl/chip/tia_bist_control.v",
      "rtl/chip/tia_boundary_scan.v",
      "rtl/chip/tia_capture_regs.v",
      "rtl/chip/tia_chip.v",
      "rtl/chip/tia_clock_divider.v",
      "rtl/chip/tia_command_unit.v",
      "rtl/chip/tia_deserializer.v",
      "rtl/chip/tia_event_fifo.v",
      "rtl/chip/tia_host_receiver.v",
      "rtl/chip/tia_march_engine.v",
      "rtl/chip/tia_packet_parser.v",
      "rtl/chip/tia_response_queue.v",
      "rtl/chip/tia_result_input.v",
      "rtl/chip/tia_result_packer.v",
      "rtl/chip/tia_result_reader.v",
      "rtl/chip/tia_shared.v",
      "rtl/chip/tia_tap.v",
      "rtl/chip/tia_transmitter.v",
      "tb/tia_tb_fault.sv",
      "tb/tia_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=config,restart_order",
      "+test=calib",
      "+test=rst",
      "+test=caprst",
      "+test=tap,tap_update",
      "+test=overflow,response_order",
      "+test=bist",
      "+test=bistfail",
      "+test=calexit",
      "+test=backpressure +seed=2 +cap_phase_ns=6.7",
      "+test=totals"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tia_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tia_channel/config.mk",
    "sdc": [
      "constraints/tia_channel.sdc"
    ]
  },
  "goal": {
    "figure": "edge_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
