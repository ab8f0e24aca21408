{
  "top": "canceller",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane_group/capture_path.sv",
    "rtl/lane_group/coef_readback.sv",
    "rtl/lane_group/csa_layer.sv",
    "rtl/lane_group/floating_window.sv",
    "rtl/lane_group/lane_group.sv",
    "rtl/lane_group/leak_timer.sv",
    "rtl/lane_group/lms_tap.sv",
    "rtl/lane_group/lms_tap_bank.sv",
    "rtl/lane_group/replica_tree.sv",
    "rtl/lane_group/row_pointer.sv",
    "rtl/lane_group/slicer.sv",
    "rtl/lane_group/symbol_history.sv",
    "rtl/lane_group/wire_replica.sv",
    "rtl/top/canceller_pkg.sv",
    "rtl/top/ahb_target.sv",
    "rtl/top/canceller.sv",
    "rtl/top/capture_buffer.sv",
    "rtl/top/codeword_encoder.sv",
    "rtl/top/config_crossing.sv",
    "rtl/top/group_deskew.sv",
    "rtl/top/link_ready.sv",
    "rtl/top/prbs_checker.sv",
    "rtl/top/prbs_generator.sv",
    "rtl/top/prbs_predict.sv",
    "rtl/top/readback_crossing.sv",
    "rtl/top/training_prbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canceller_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/channel_model.sv",
      "tb/tx_scoreboard.sv",
      "tb/rx_scoreboard.sv",
      "tb/ahb_master.sv",
      "tb/canceller_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.888",
      "+test=roundtrip16 +seed=2 +period_ns=0.888",
      "+test=windows +seed=3 +period_ns=0.888",
      "+test=next +seed=4 +period_ns=0.888",
      "+test=copy +seed=5 +period_ns=0.888",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +period_ns=0.888",
      "+test=linkstop +seed=7 +period_ns=0.888",
      "+test=silent +seed=8 +period_ns=0.888",
      "+test=ahb +seed=9 +period_ns=0.888",
      "+test=latency +seed=10 +period_ns=0.888",
      "+test=randstart +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +period_ns=0.888",
      "+test=taps +seed=12 +period_ns=0.888"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/lane_group.py",
  "macros": [
    {
      "name": "lane_group"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/macros/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/canceller_func.sdc",
      "constraints/canceller_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_bits_per_clock",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
