{
  "top": "lanarkite_ra",
  "files": [
    "rtl/lanarkite_ra.sv",
    "rtl/ra_bit_packer.sv",
    "rtl/ra_byte_packer.sv",
    "rtl/ra_byte_stuffer.sv",
    "rtl/ra_carry_save_multiplier.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_front_aligner.sv",
    "rtl/ra_header_encoder.sv",
    "rtl/ra_header_packer.sv",
    "rtl/ra_ht_coder.sv",
    "rtl/ra_input_buffer.sv",
    "rtl/ra_mel_buffer.sv",
    "rtl/ra_mel_coder.sv",
    "rtl/ra_output_sequencer.sv",
    "rtl/ra_packet_builder.sv",
    "rtl/ra_quad_coder.sv",
    "rtl/ra_rate_predictor.sv",
    "rtl/ra_registers.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_ring_node.sv",
    "rtl/ra_selector.sv",
    "rtl/ra_sram_256x32.sv",
    "rtl/ra_sram_256x64.sv",
    "rtl/ra_sram_512x32.sv",
    "rtl/ra_sync.sv",
    "rtl/ra_vlc_aligner.sv",
    "rtl/ra_vlc_table.sv",
    "rtl/ra_word_fifo.sv",
    "rtl/ra_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lanarkite_ra_tb",
    "files": [
      "tb/lanarkite_ra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=order",
      "+test=budget",
      "+test=ntb",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=framing",
      "+test=coders",
      "+test=predictor",
      "+test=gap",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lanarkite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
