{
  "top": "cdec",
  "files": [
    "rtl/cdec_pkg.sv",
    "rtl/cdec_ldpc_pkg.sv",
    "rtl/cdec_trellis_pkg.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_rf_64x64.sv",
    "rtl/cdec_sram_256x256.sv",
    "rtl/cdec_branch_metrics.sv",
    "rtl/cdec_acs_lanes.sv",
    "rtl/cdec_extrinsic.sv",
    "rtl/cdec_window_buffer.sv",
    "rtl/cdec_check_lane.sv",
    "rtl/cdec_check_lanes.sv",
    "rtl/cdec_siso.sv",
    "rtl/cdec_qpp.sv",
    "rtl/cdec_qpp_route.sv",
    "rtl/cdec_turbo_ctrl.sv",
    "rtl/cdec_layer_seq.sv",
    "rtl/cdec_shift_net.sv",
    "rtl/cdec_ldpc_ctrl.sv",
    "rtl/cdec_in_buf.sv",
    "rtl/cdec_out_buf.sv",
    "rtl/cdec_regs.sv",
    "rtl/cdec_ctrl.sv",
    "rtl/cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
      "tb/cdec_port_checks.sv",
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=turbo_small +seed=1",
      "+test=turbo_6144 +seed=2",
      "+test=turbo_qpp +seed=11",
      "+test=ldpc_all +seed=3",
      "+test=mixed +seed=4",
      "+test=malformed +seed=5",
      "+test=low_snr +seed=6",
      "+test=workload +seed=7",
      "+test=registers +seed=8",
      "+test=reset_decoder +seed=9",
      "+test=reset_register +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cdec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turbo_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11-2012, Annex F",
      "Scalable Reconfigurable Channel Decoder Architecture for Future Wireless Handsets",
      "Unified LDPC and turbo decoding with a flexible SISO decoder"
    ]
  }
}
