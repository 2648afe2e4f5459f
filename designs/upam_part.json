{
  "top": "upam_part",
  "files": [
    "rtl/common/upam_sync2.v",
    "rtl/common/upam_reset_mux.v",
    "rtl/common/upam_clock_gate.v",
    "rtl/common/upam_sram.sv",
    "rtl/common/upam_bist_ctrl.v",
    "rtl/common/upam_bist_bank.v",
    "rtl/part/upam_afe_input.v",
    "rtl/part/upam_apodization.v",
    "rtl/part/upam_bank_control.v",
    "rtl/part/upam_control.v",
    "rtl/part/upam_gather.v",
    "rtl/part/upam_interpolator.v",
    "rtl/part/upam_packer.v",
    "rtl/part/upam_pair_accumulator.v",
    "rtl/part/upam_part.v",
    "rtl/part/upam_partial_sum_tree.v",
    "rtl/part/upam_relay.v",
    "rtl/part/upam_strip.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "upam_tb",
    "files": [
      "rtl/common/upam_sync2.v",
      "rtl/common/upam_reset_mux.v",
      "rtl/common/upam_clock_gate.v",
      "rtl/common/upam_sram.sv",
      "rtl/common/upam_bist_ctrl.v",
      "rtl/common/upam_bist_bank.v",
      "rtl/top/upam_bist_seq.v",
      "rtl/top/upam_cmd_stream.v",
      "rtl/top/upam_comb.v",
      "rtl/top/upam_delay_gen.v",
      "rtl/top/upam_energy.v",
      "rtl/top/upam_map_banks.v",
      "rtl/top/upam_part_status.v",
      "rtl/top/upam_probe.v",
      "rtl/top/upam_readout.v",
      "rtl/top/upam_reducer.v",
      "rtl/top/upam_reg_file.v",
      "rtl/top/upam_reg_port.v",
      "rtl/top/upam_reset_ctrl.v",
      "rtl/top/upam_root_step.v",
      "rtl/top/upam_squarer.v",
      "rtl/top/upam_top.v",
      "tb/upam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist +seed=3",
      "+test=reset_core +seed=2",
      "+test=reset_reg +seed=5",
      "+test=reset_both +seed=4",
      "+test=collisions +seed=3",
      "+test=align",
      "+test=range +seed=2",
      "+test=accumulate +seed=4"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part1"
  },
  "spec": "doc/plan.rst",
  "model": "model/upam_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/upam_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
