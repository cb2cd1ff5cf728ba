{
  "top": "dde_partition",
  "files": [
    "rtl/dde_partition.sv",
    "rtl/dde_sequencer.sv",
    "rtl/dde_overlap_buffer.sv",
    "rtl/dde_chirp_store.sv",
    "rtl/dde_butterfly_engine.sv",
    "rtl/dde_twiddle_rom.sv",
    "rtl/dde_detector.sv",
    "rtl/dde_p_*.sv",
    "rtl/dde_sram_256x64.sv",
    "rtl/dde_sram_256x32.sv",
    "rtl/dde_clock_gate.sv"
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
    "top": "sprat_dde_tb",
    "files": [
      "rtl/sprat_dde.sv",
      "rtl/dde_reset_sync.sv",
      "rtl/dde_sync.sv",
      "rtl/dde_reg_port.sv",
      "rtl/dde_reg_file.sv",
      "rtl/dde_distributor.sv",
      "rtl/dde_chirp_gen.sv",
      "rtl/dde_sine_rom.sv",
      "rtl/dde_frame_ctrl.sv",
      "rtl/dde_dedisperser.sv",
      "rtl/dde_collector.sv",
      "rtl/dde_tree_sum.sv",
      "rtl/dde_output.sv",
      "rtl/dde_s_*.sv",
      "rtl/dde_t_*.sv",
      "rtl/dde_sram_256x256.sv",
      "tb/sprat_dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=stall",
      "+test=order",
      "+test=dm_rewrite",
      "+test=pulse",
      "+test=regs",
      "+test=levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sprat_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dde_partition/settings.tcl",
    "sdc": [
      "constraints/dde_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
