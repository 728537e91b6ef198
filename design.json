{
  "top": "genoa_phv",
  "files": [
    "rtl/phv_sync.sv",
    "rtl/phv_reset_sync.sv",
    "rtl/phv_clock_gate.sv",
    "rtl/phv_vector_bank.sv",
    "rtl/phv_vector_store.sv",
    "rtl/phv_head_bank.sv",
    "rtl/phv_head_store.sv",
    "rtl/phv_parser_in.sv",
    "rtl/phv_slot_manager.sv",
    "rtl/phv_key_unit.sv",
    "rtl/phv_writeback.sv",
    "rtl/phv_deparse_fetch.sv",
    "rtl/phv_dp_prefix_count.sv",
    "rtl/phv_dp_packer.sv",
    "rtl/phv_dp_output.sv",
    "rtl/phv_deparser.sv",
    "rtl/phv_apb_slave.sv",
    "rtl/phv_config_tables.sv",
    "rtl/phv_config_counters.sv",
    "rtl/phv_config.sv",
    "rtl/genoa_phv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genoa_phv_tb",
    "files": [
      "tb/genoa_phv_tb_pkg.sv",
      "tb/genoa_phv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tables",
      "+test=errors",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
   "+test=wb_order_apb_core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/genoa_phv_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/genoa_phv_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
