{
  "top": "avg_lane",
  "files": [
    "rtl/avg_pkg.sv",
    "rtl/avg_sync.sv",
    "rtl/avg_reset_sync.sv",
    "rtl/avg_clock_mux.sv",
    "rtl/avg_clock_gate.sv",
    "rtl/avg_nco_table.sv",
    "rtl/avg_nco.sv",
    "rtl/avg_lane_compressor.sv",
    "rtl/avg_lane_multiplier.sv",
    "rtl/avg_mixer.sv",
    "rtl/avg_fir.sv",
    "rtl/avg_lane_capture.sv",
    "rtl/avg_lane_fifo.sv",
    "rtl/avg_lane_regs.sv",
    "rtl/avg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_fclk", "period_ns": 0.8889, "target_ns": 0.8889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "avg_tb",
    "files": [
      "rtl/avg_align.sv",
      "rtl/avg_sum.sv",
      "rtl/avg_phase.sv",
      "rtl/avg_sched.sv",
      "rtl/avg_sram.sv",
      "rtl/avg_bank.sv",
      "rtl/avg_readout.sv",
      "rtl/avg_accum.sv",
      "rtl/avg_ahb.sv",
      "rtl/avg_regs.sv",
      "rtl/avg_top.sv",
      "tb/avg_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.lane[0].u_lane",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/avg_lane/setup.tcl", "sdc": ["constraints/avg_lane_func.sdc", "constraints/avg_lane_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "FPGA Implementation of a Multi-Channel Continuous-Throughput FFT Processor, Section III-E",
    "Design and Implementation of Mobile WiMAX (IEEE 802.16e) Physical Layer Using FPGA, Butterfly II"
  ]}
}
