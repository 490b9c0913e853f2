{
  "top": "aggregator",
  "files": [
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/frame_tracker.sv",
    "rtl/common/reset_bridge.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_packet.sv",
    "rtl/common/status_crossing.sv",
    "rtl/common/write_crossing.sv",
    "rtl/slice/channel_slice.sv",
    "rtl/slice/phasor_table.sv",
    "rtl/slice/slice_bank_scheduler.sv",
    "rtl/slice/slice_beam_gain.sv",
    "rtl/slice/slice_contribution.sv",
    "rtl/slice/slice_delay_bank.sv",
    "rtl/slice/slice_input_capture.sv",
    "rtl/slice/slice_interpolator.sv",
    "rtl/slice/slice_nco.sv",
    "rtl/slice/slice_pair_registers.sv",
    "rtl/slice/slice_ring_node.sv",
    "rtl/slice/slice_rotator.sv",
    "rtl/top/aggregator.sv",
    "rtl/top/contribution_crossbar.sv",
    "rtl/top/hub_input.sv",
    "rtl/top/output_scaler.sv",
    "rtl/top/port_accumulator.sv",
    "rtl/top/profile_sram.sv",
    "rtl/top/ring_controller.sv",
    "rtl/top/trajectory_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "aggregator_tb",
    "files": [
      "tb/cae_tb_pkg.sv",
      "tb/aggregator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=irregular",
      "+test=accumulator",
      "+test=handover",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossings,reset_refusal,reset_order",
      "+test=marker +bank_fault_slice=0 +bank_fault_bank=0 +bank_fault_address=15 +bank_fault_ns=37000",
      "+test=phasor",
      "+test=saturation",
      "+test=marker +bank_fault_slice=2 +bank_fault_bank=0 +bank_fault_address=15 +bank_fault_ns=37000 +bank_fault_set=00010000"
    ],
    "defines": {
      "TB_PHASOR_ENTRIES": 512
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/cae_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "channel_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/aggregator.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
