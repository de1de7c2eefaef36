{
  "top": "tuatara_npe",
  "files": [
    "rtl/npe_clock_gate.sv",
    "rtl/npe_clocking.sv",
    "rtl/npe_regfile_64x64.sv",
    "rtl/npe_sram_2048x39.sv",
    "rtl/npe_sram_256x64.sv",
    "rtl/npe_sram_256x256.sv",
    "rtl/npe_intake.sv",
    "rtl/npe_fifo.sv",
    "rtl/npe_lookup.sv",
    "rtl/npe_dispatch.sv",
    "rtl/npe_lane.sv",
    "rtl/npe_output.sv",
    "rtl/npe_csr.sv",
    "rtl/tuatara_npe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tuatara_npe_tb",
    "files": ["tb/npe_model.sv", "tb/tuatara_npe_tb.sv"],
    "inc": [],
    "data": ["ucode/npe_ucode.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=behaviors",
      "+test=lane",
      "+test=ready +seed=1",
      "+test=tables",
      "+test=credits",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random +seed=7",
      "+test=ucode",
      "+test=recirc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/npe_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_2048x39", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
