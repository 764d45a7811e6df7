{
  "top": "swm_tile",
  "files": [
    "rtl/swm_pkg.sv",
    "rtl/swm_clock_gate.sv",
    "rtl/swm_reset_sync.sv",
    "rtl/swm_slot_store.sv",
    "rtl/swm_switch_stage.sv",
    "rtl/swm_benes8.sv",
    "rtl/swm_copy_stage.sv",
    "rtl/swm_gain_stage.sv",
    "rtl/swm_tile_frame.sv",
    "rtl/swm_tile_config.sv",
    "rtl/swm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swm_tb",
    "files": [
      "rtl/swm_sync2.sv",
      "rtl/swm_sram_256x32.sv",
      "rtl/swm_feeder.sv",
      "rtl/swm_frame_ctrl.sv",
      "rtl/swm_middle_switch.sv",
      "rtl/swm_middle.sv",
      "rtl/swm_ahb_slave.sv",
      "rtl/swm_cfg_regs.sv",
      "rtl/swm_config.sv",
      "rtl/swm_cfg_pipeline.sv",
      "rtl/swm_top.sv",
      "tb/swm_tb_pkg.sv",
      "tb/swm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=permute +seed=1",
      "+test=multicast +seed=2",
      "+test=swap +seed=3",
      "+test=reset_compute +seed=4",
      "+test=reset_fabric +seed=5",
      "+test=reset_both +seed=6",
      "+test=delay +seed=7",
      "+test=ahb +seed=8",
      "+test=align +seed=9",
      "+test=gain +seed=10",
      "+test=workload +seed=11",
      "+test=reset_phase +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/swm_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/synth/swm_tile.mk",
    "sdc": [
      "constraints/swm_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
