{
  "top": "rivoli_qrm",
  "files": [
    "rtl/qrm_pkg.sv",
    "rtl/qrm_coef_pkg.sv",
    "rtl/qrm_axi_slave.sv",
    "rtl/qrm_beat_former.sv",
    "rtl/qrm_booth_recoder.sv",
    "rtl/qrm_chroma_mapper.sv",
    "rtl/qrm_clock_gate.sv",
    "rtl/qrm_coef_path.sv",
    "rtl/qrm_coef_reader.sv",
    "rtl/qrm_coef_writer.sv",
    "rtl/qrm_config.sv",
    "rtl/qrm_config_register.sv",
    "rtl/qrm_csa_tree.sv",
    "rtl/qrm_group_mapper.sv",
    "rtl/qrm_group_params.sv",
    "rtl/qrm_lane.sv",
    "rtl/qrm_output_stage.sv",
    "rtl/qrm_partial_products.sv",
    "rtl/qrm_predictor.sv",
    "rtl/qrm_prefix_adder.sv",
    "rtl/qrm_qp_path.sv",
    "rtl/qrm_qpmap_writer.sv",
    "rtl/qrm_region_sequencer.sv",
    "rtl/qrm_requant.sv",
    "rtl/qrm_reset_sync.sv",
    "rtl/qrm_serial_divider.sv",
    "rtl/qrm_sram_256x32.sv",
    "rtl/qrm_sram_256x64.sv",
    "rtl/qrm_tb_map.sv",
    "rtl/qrm_unit_queue.sv",
    "rtl/qrm_weight_fetch.sv",
    "rtl/rivoli_qrm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.786,
      "target_ns": 1.786
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rivoli_qrm_tb",
    "files": [
      "tb/qrm_tb_pkg.sv",
      "tb/rivoli_qrm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=cases +set=pairs +seed=1",
      "+test=cases +set=edges +seed=2",
      "+test=cases +set=extremes +seed=3",
      "+test=cases +set=groups +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=reset_sweep",
      "+test=config +seed=7",
      "+test=fields",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rivoli_qrm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}