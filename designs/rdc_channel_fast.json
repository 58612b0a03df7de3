{
  "top": "rdc_channel",
  "files": [
    "build/src/rtl/rdc_sync.sv",
    "build/src/rtl/rdc_clock_gate.sv",
    "build/src/rtl/chan_gain.sv",
    "build/src/rtl/chan_interp.sv",
    "build/src/rtl/chan_equalizer.sv",
    "build/src/rtl/chan_timing.sv",
    "build/src/rtl/chan_prelim.sv",
    "build/src/rtl/chan_canceller.sv",
    "build/src/rtl/chan_viterbi.sv",
    "build/src/rtl/chan_ring_node.sv",
    "build/src/rtl/rdc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdc_top_tb",
    "files": [
      "build/src/rtl/rdc_reset_sync.sv",
      "build/src/rtl/rdc_clock_mux.sv",
      "build/src/rtl/rdc_sram_2p.sv",
      "build/src/rtl/rdc_burst.sv",
      "build/src/rtl/rdc_packer.sv",
      "build/src/rtl/rdc_segment_ctrl.sv",
      "build/src/rtl/rdc_read_port.sv",
      "build/src/rtl/rdc_ring_node.sv",
      "build/src/rtl/rdc_top.sv",
      "build/src/tb/rdc_tb_pkg.sv",
      "build/src/tb/rdc_top_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "tests/cases/golden/stimulus.hex",
      "tests/cases/golden/expected.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_channel_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=bursts +seed=3",
      "+test=crosstalk +seed=4",
      "+test=ring +seed=5",
      "+test=overflow +seed=6",
      "+test=reset_sclk +seed=7 +then=reset_sclk_config",
      "+test=reset_dclk +seed=8",
      "+test=reset_rclk +seed=9",
      "+test=reset_all +seed=10 +then=read_hold",
      "+test=drain_edge +seed=11",
      "+test=phase +seed=12 +then=crosstalk_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rdc_channel_fast.tcl",
    "sdc": [
      "constraints/rdc_channel_fast.func.sdc",
      "constraints/rdc_channel_fast.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
