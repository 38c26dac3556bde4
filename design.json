{
  "top": "sarod_chip",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "adc_a_clk", "period_ns": 20, "target_ns": 20},
    {"port": "adc_b_clk", "period_ns": 20, "target_ns": 20},
    {"port": "spi_sck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sarod_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=setswitch +seed=2",
      "+test=align +seed=3",
      "+test=bist +sram_fault=u_ring2 +bist_expect=40",
      "+test=resets +seed=5",
      "+test=spi +seed=6",
      "+test=freeze +seed=7",
      "+test=stress +seed=8",
      "+test=ports +seed=9",
      "+test=scan +seed=10",
      "+test=memreset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sarod_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_bunch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
