{
  "top": "detpost",
  "files": [
    "rtl/detpost_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/decode_area.sv",
    "rtl/decode_axis.sv",
    "rtl/decode_delay.sv",
    "rtl/decode_divider.sv",
    "rtl/decode_exp_table.sv",
    "rtl/decode_factor.sv",
    "rtl/decode_fetch.sv",
    "rtl/decode_fifo.sv",
    "rtl/decode_interpolate.sv",
    "rtl/decode_score.sv",
    "rtl/decode_sigmoid_table.sv",
    "rtl/detpost.sv",
    "rtl/detpost_clkrst.sv",
    "rtl/detpost_ctrl.sv",
    "rtl/detpost_decode.sv",
    "rtl/detpost_egress.sv",
    "rtl/detpost_ingress.sv",
    "rtl/detpost_merge.sv",
    "rtl/detpost_nms.sv",
    "rtl/detpost_ring.sv",
    "rtl/detpost_sorter.sv",
    "rtl/ingress_classify.sv",
    "rtl/ingress_position.sv",
    "rtl/kept_store.sv",
    "rtl/key_compare_exchange.sv",
    "rtl/merge_core.sv",
    "rtl/merge_half_clean.sv",
    "rtl/merge_pair_plan.sv",
    "rtl/merge_split.sv",
    "rtl/nms_iou_unit.sv",
    "rtl/nms_record_queue.sv",
    "rtl/record_store.sv",
    "rtl/run_buffer.sv",
    "rtl/sorter_network.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.673,
      "target_ns": 0.673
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
      "sync": true
    }
  ],
  "bench": {
    "top": "detpost_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/detpost_ref_pkg.sv",
      "tb/detpost_stim_pkg.sv",
      "tb/detpost_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame8mp",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=config",
      "+test=resets",
      "+test=errors",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/detpost_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/detpost_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_topk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
