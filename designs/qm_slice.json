{
  "top": "qm_slice",
  "files": [
    "rtl/olot_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/common/sram_tp_256x16.sv",
    "rtl/common/sram_tp_256x32.sv",
    "rtl/common/sram_tp_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/qm_data_path.sv",
    "rtl/slice/qm_delete.sv",
    "rtl/slice/qm_enqueue.sv",
    "rtl/slice/qm_flow_table.sv",
    "rtl/slice/qm_free_list.sv",
    "rtl/slice/qm_link_table.sv",
    "rtl/slice/qm_registers.sv",
    "rtl/slice/qm_slice.sv",
    "rtl/slice/qm_stage_fifo.sv",
    "rtl/slice/qm_turn_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "qm_slice_tb",
    "files": [
      "tb/qm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=turns +seed=1",
      "+test=turns +seed=6",
      "+test=credit +seed=2",
      "+test=delete +seed=3",
      "+test=delete_busy +seed=5",
      "+test=delete_busy +seed=11",
      "+test=drops +seed=4",
      "+test=reset +seed=5",
      "+test=delete_race +seed=1",
      "+test=delete_race +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/qm_slice/config.mk",
    "sdc": [
      "constraints/qm_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
