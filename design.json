{
  "top": "betony_pi",
  "files": [
    "rtl/betony_crc_pkg.sv",
    "rtl/betony_clock_gate.sv",
    "rtl/betony_reset_sync.sv",
    "rtl/betony_sync.sv",
    "rtl/betony_sram_256x128.sv",
    "rtl/betony_sram_256x64.sv",
    "rtl/betony_sram_256x32.sv",
    "rtl/betony_sram_64x256.sv",
    "rtl/betony_context_memory.sv",
    "rtl/betony_resume_memory.sv",
    "rtl/betony_mdi_buffer.sv",
    "rtl/betony_mdo_buffer.sv",
    "rtl/betony_expansion.sv",
    "rtl/betony_egress.sv",
    "rtl/betony_status_queue.sv",
    "rtl/betony_regs.sv",
    "rtl/betony_guard_tree.sv",
    "rtl/betony_guard_accumulator.sv",
    "rtl/betony_guard_finish.sv",
    "rtl/betony_guard_path.sv",
    "rtl/betony_descriptor_pipe.sv",
    "rtl/betony_realign_edit.sv",
    "rtl/betony_realign_merge.sv",
    "rtl/betony_realign_metadata.sv",
    "rtl/betony_realign_stream.sv",
    "rtl/betony_realign.sv",
    "rtl/betony_command_state.sv",
    "rtl/betony_stream_table.sv",
    "rtl/betony_format_terms.sv",
    "rtl/betony_context_decode.sv",
    "rtl/betony_beat_layout.sv",
    "rtl/betony_ingress.sv",
    "rtl/betony_pi.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "betony_pi_tb",
    "files": [
      "model/betony_pi_model.sv",
      "tb/betony_pi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=formats",
      "+test=errors",
      "+test=eviction +seed=1",
      "+test=protocol",
      "+test=stalls",
      "+test=registers",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_reg +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=workload +seed=2",
      "+test=eviction +seed=7"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/betony_pi_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/betony_pi.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
