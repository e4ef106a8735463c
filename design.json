{
  "top": "spc_top",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/spc_beat_arb.sv",
    "rtl/spc_csr.sv",
    "rtl/spc_dr_ingress.sv",
    "rtl/spc_flush.sv",
    "rtl/spc_hi_ingress.sv",
    "rtl/spc_icg.sv",
    "rtl/spc_key_match.sv",
    "rtl/spc_lock.sv",
    "rtl/spc_mbist.sv",
    "rtl/spc_p_ram.sv",
    "rtl/spc_parity_ctrl.sv",
    "rtl/spc_parity_slice.sv",
    "rtl/spc_q_ram.sv",
    "rtl/spc_rst_sync.sv",
    "rtl/spc_skid.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_tag.sv",
    "rtl/spc_tag_ram.sv",
    "rtl/spc_tap.sv",
    "rtl/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ctl_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_tb_if.sv",
      "tb/spc_tb_pkg.sv",
      "tb/spc_tb_env.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=lock",
      "+test=errors",
      "+test=recovery",
      "+test=sregs",
      "+test=axi",
      "+test=mbist",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lock +drive_delay_max=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/evenodd.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/spc_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
