{
  "top": "avesta_engine",
  "files": [
    "rtl/avesta_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/csa_row.sv",
    "rtl/csa_tree.sv",
    "rtl/csa_booth_rows.sv",
    "rtl/loop_booth_code.sv",
    "rtl/loop_fraction_code.sv",
    "rtl/loop_set_reader.sv",
    "rtl/loop_product_bank.sv",
    "rtl/loop_companion_set.sv",
    "rtl/gate_avg.sv",
    "rtl/switch_solver.sv",
    "rtl/mac_csa_tree.sv",
    "rtl/mac_lane.sv",
    "rtl/divider.sv",
    "rtl/mac_engine.sv",
    "rtl/map_lookup.sv",
    "rtl/sine_lookup.sv",
    "rtl/host_front_end.sv",
    "rtl/host_bridge.sv",
    "rtl/step_ctrl.sv",
    "rtl/avesta_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avesta_engine_tb",
    "files": [
      "tb/avesta_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=memories",
      "+test=core_reset",
      "+test=host_reset",
      "+test=both_resets +seed=7",
      "+test=refused",
      "+test=gates",
      "+test=constant_voltage",
      "+test=saturated",
      "+test=grid_edges",
      "+test=resume +seed=3",
      "+test=leg_break"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/avesta_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_machine_step_cycles",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimal Carry Save Networks (Paterson, Pippenger and Zwick)"
    ]
  }
}
