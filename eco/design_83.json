{
  "top": "huningue",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/pe.sv",
    "build/eco/rtl/pe_array.sv",
    "build/eco/rtl/requant.sv",
    "build/eco/rtl/deskew.sv",
    "build/eco/rtl/reorder.sv",
    "build/eco/rtl/refill_port.sv",
    "build/eco/rtl/act_store.sv",
    "build/eco/rtl/weight_store.sv",
    "build/eco/rtl/advance_ctrl.sv",
    "build/eco/rtl/result_port.sv",
    "build/eco/rtl/huningue.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "huningue_tb",
    "files": ["build/eco/tb/huningue_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=eco_reset",
      "+test=fullrate6 +then=eco_switch",
      "+test=k6 +then=eco_split",
      "+test=k7 +then=eco_active_wait",
      "+test=k8 +then=eco_order",
      "+test=k128 +then=eco_k128",
      "+test=credits +then=eco_both_wait",
      "+test=layers +then=eco_wrap",
      "+test=reset",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huningue_eco_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/huningue.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
