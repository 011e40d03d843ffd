{
  "top": "omb_slice",
  "files": [
    "rtl/omb_pkg.sv",
    "rtl/omb_clock_gate.sv",
    "rtl/omb_sram_2p.sv",
    "rtl/omb_tile_store.sv",
    "rtl/omb_bank_arb.sv",
    "rtl/omb_xbar.sv",
    "rtl/omb_lane.sv",
    "rtl/omb_mt_step.sv",
    "rtl/omb_packer.sv",
    "rtl/omb_slice_if.sv",
    "rtl/omb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "omb_tb",
    "files": [
      "rtl/sim/fakeregfile_128x64.sv",
      "rtl/omb_sync.sv",
      "rtl/omb_reset_sync.sv",
      "rtl/omb_tri_in.sv",
      "rtl/omb_setup.sv",
      "rtl/omb_dealer.sv",
      "rtl/omb_rob.sv",
      "rtl/omb_omm_out.sv",
      "rtl/omb_tex_fill.sv",
      "rtl/omb_csr.sv",
      "rtl/omb_l2_station.sv",
      "rtl/omb_spine.sv",
      "rtl/omb_top.sv",
      "tb/omb_tb_pkg.sv",
      "tb/omb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=backpressure +seed=3",
      "+test=levels +seed=4",
      "+test=tiles +seed=5",
      "+test=edges +seed=6",
      "+test=conflicts +seed=7",
      "+test=registers +seed=8",
      "+test=core_reset +seed=9",
      "+test=register_reset +seed=10",
      "+test=both_resets +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/omb_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/sim/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/omb_slice/config.mk",
    "sdc": [
      "constraints/omb_slice_func.sdc"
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