{
  "top": "venc",
  "files": [
    "rtl/venc_pkg.sv",
    "rtl/cavlc_pkg.sv",
    "rtl/bits_bound.sv",
    "rtl/bs_out.sv",
    "rtl/cavlc.sv",
    "rtl/cavlc_block.sv",
    "rtl/cavlc_cbp_me.sv",
    "rtl/cavlc_coeff_token.sv",
    "rtl/cavlc_emulation.sv",
    "rtl/cavlc_format.sv",
    "rtl/cavlc_gather.sv",
    "rtl/cavlc_header.sv",
    "rtl/cavlc_level.sv",
    "rtl/cavlc_pack.sv",
    "rtl/cavlc_pcm.sv",
    "rtl/cavlc_run_before.sv",
    "rtl/cavlc_scan.sv",
    "rtl/cavlc_total_zeros.sv",
    "rtl/cavlc_ue.sv",
    "rtl/clock_gate.sv",
    "rtl/dc_xform.sv",
    "rtl/enc_seq.sv",
    "rtl/enc_seq_cost.sv",
    "rtl/enc_seq_lvl.sv",
    "rtl/enc_seq_refs.sv",
    "rtl/enc_seq_src.sv",
    "rtl/intra_pred.sv",
    "rtl/intra_pred_16x16.sv",
    "rtl/intra_pred_4x4.sv",
    "rtl/intra_pred_8x8.sv",
    "rtl/intra_pred_chroma.sv",
    "rtl/intra_pred_plane.sv",
    "rtl/intra_pred_taps.sv",
    "rtl/level_buf.sv",
    "rtl/mb_ctrl.sv",
    "rtl/mode_decide.sv",
    "rtl/nbr_store.sv",
    "rtl/quant.sv",
    "rtl/quant_fwd.sv",
    "rtl/quant_inv.sv",
    "rtl/recon4x4.sv",
    "rtl/recon8x8.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/src_buf.sv",
    "rtl/src_in.sv",
    "rtl/src_in_derive.sv",
    "rtl/src_in_record.sv",
    "rtl/src_in_skid.sv",
    "rtl/sync_2ff.sv",
    "rtl/venc.sv",
    "rtl/xform_fwd4.sv",
    "rtl/xform_fwd8.sv",
    "rtl/xform_hadamard4.sv",
    "rtl/xform_inv4.sv",
    "rtl/xform_inv8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "transport_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "transport_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "venc_tb",
    "files": [
      "tb/venc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_transport",
      "+test=reset_both",
      "+test=structure",
      "+test=qp",
      "+test=packets",
      "+test=config_reset",
      "+test=reset_long",
      "+test=slices"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/venc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycle_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
