{
  "top": "rajah_fha",
  "files": [
    "rtl/rfha_pkg.sv",
    "rtl/rajah_fha.sv",
    "rtl/rfha_accumulator.sv",
    "rtl/rfha_arrival_check.sv",
    "rtl/rfha_beat_sequencer.sv",
    "rtl/rfha_byte_packer.sv",
    "rtl/rfha_carry_add.sv",
    "rtl/rfha_clock_gate.sv",
    "rtl/rfha_coef_store.sv",
    "rtl/rfha_commit_crossing.sv",
    "rtl/rfha_compressor.sv",
    "rtl/rfha_control.sv",
    "rtl/rfha_core_settings.sv",
    "rtl/rfha_correlator.sv",
    "rtl/rfha_counters.sv",
    "rtl/rfha_datapath.sv",
    "rtl/rfha_decompressor.sv",
    "rtl/rfha_divider.sv",
    "rtl/rfha_front.sv",
    "rtl/rfha_ingest_fifo.sv",
    "rtl/rfha_issue.sv",
    "rtl/rfha_lane.sv",
    "rtl/rfha_lane_shift.sv",
    "rtl/rfha_parser.sv",
    "rtl/rfha_pass_through.sv",
    "rtl/rfha_prb_assembly.sv",
    "rtl/rfha_reciprocal.sv",
    "rtl/rfha_record_out.sv",
    "rtl/rfha_reference.sv",
    "rtl/rfha_regfile_128x64.sv",
    "rtl/rfha_reset_sync.sv",
    "rtl/rfha_ring_node.sv",
    "rtl/rfha_ring_registers.sv",
    "rtl/rfha_scoreboard.sv",
    "rtl/rfha_section_keys.sv",
    "rtl/rfha_square_sum.sv",
    "rtl/rfha_sram_2048x39.sv",
    "rtl/rfha_sram_256x64.sv",
    "rtl/rfha_symbol_sums.sv",
    "rtl/rfha_sync.sv",
    "rtl/rfha_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rajah_fha_tb",
    "files": [
      "tb/rajah_fha_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=measure",
      "+test=tracking",
      "+test=slots",
      "+test=coefficients",
      "+test=backpressure",
      "+test=ring",
      "+test=commits",
      "+test=resets",
      "+test=drops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rfha_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_prb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}