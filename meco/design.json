{
  "top": "tsu",
  "files": [
    "build/tsu_1600_meco/src/rtl/tsu_sync.sv",
    "build/tsu_1600_meco/src/rtl/tsu_revision_bit.sv",
    "build/tsu_1600_meco/src/rtl/tsu_sram_256x64.sv",
    "build/tsu_1600_meco/src/rtl/tsu_sram_128x64.sv",
    "build/tsu_1600_meco/src/rtl/tsu_ingress.sv",
    "build/tsu_1600_meco/src/rtl/tsu_hot_slice.sv",
    "build/tsu_1600_meco/src/rtl/tsu_cold_bank.sv",
    "build/tsu_1600_meco/src/rtl/tsu_secded_decoder.sv",
    "build/tsu_1600_meco/src/rtl/tsu_result_stage.sv",
    "build/tsu_1600_meco/src/rtl/tsu_secded_enc.sv",
    "build/tsu_1600_meco/src/rtl/tsu_reset_control.sv",
    "build/tsu_1600_meco/src/rtl/tsu_cdc_target.sv",
    "build/tsu_1600_meco/src/rtl/tsu_regs_counter.sv",
    "build/tsu_1600_meco/src/rtl/tsu_regs.sv",
    "build/tsu_1600_meco/src/rtl/tsu_updater.sv",
    "build/tsu_1600_meco/src/rtl/tsu_ahb_slave.sv",
    "build/tsu_1600_meco/src/rtl/tsu_control.sv",
    "build/tsu_1600_meco/src/rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "tsu_tb",
    "files": [
      "build/tsu_1600_meco/src/tb/tsu_tb_pkg.sv",
      "build/tsu_1600_meco/src/tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=cold_map",
      "+test=window",
      "+test=ecc_switch",
      "+test=protocol +seed=4",
      "+test=clk_reset +seed=5",
      "+test=cut_commit",
      "+test=hclk_reset,hclk_reset_write,status_clear_read +seed=1",
      "+test=hclk_reset,hclk_reset_write,status_clear_read +seed=2",
      "+test=model_cases,uncorrectable_tables",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tsu_1600_meco/src/model/tsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/meco.mk",
    "sdc": [
      "build/tsu_1600/constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pipe_results_per_kcycle",
    "claimed": 4500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
