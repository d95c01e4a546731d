{
  "top": "mineola_dec",
  "files": [
    "rtl/mineola_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bank_arb.sv",
    "rtl/clk_gate.sv",
    "rtl/ct_in.sv",
    "rtl/dec_ctrl.sv",
    "rtl/eval_array.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_sqrt.sv",
    "rtl/horner_cell.sv",
    "rtl/hs_ack.sv",
    "rtl/hs_req.sv",
    "rtl/key_loader.sv",
    "rtl/keyeq.sv",
    "rtl/keyeq_loader.sv",
    "rtl/keyeq_square.sv",
    "rtl/loc_store.sv",
    "rtl/mineola_dec.sv",
    "rtl/out_stage.sv",
    "rtl/ram_ct_buf.sv",
    "rtl/ram_err_buf.sv",
    "rtl/ram_key_bank.sv",
    "rtl/reg_if.sv",
    "rtl/regs_core.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_bist.sv",
    "rtl/syn_array.sv",
    "rtl/syn_cell.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mineola_tb",
    "files": [
      "tb/mineola_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=malformed +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=workload",
      "+test=keyload +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=stall +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=bist +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_core +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_ahb +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/decode.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decaps_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
