{
  "top": "huningue",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/pe.sv",
    "rtl/pe_array.sv",
    "rtl/requant.sv",
    "rtl/deskew.sv",
    "rtl/reorder.sv",
    "rtl/refill_port.sv",
    "rtl/act_store.sv",
    "rtl/weight_store.sv",
    "rtl/advance_ctrl.sv",
    "rtl/result_port.sv",
    "rtl/huningue.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 13.333, "target_ns": 13.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "huningue_tb",
    "files": ["tb/huningue_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fullrate6",
      "+test=k6",
      "+test=k7",
      "+test=k8",
      "+test=k128",
      "+test=credits",
      "+test=layers +then=switch_base",
      "+test=reset",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huningue_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/huningue.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
