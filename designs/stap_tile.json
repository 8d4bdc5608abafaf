{
  "top": "stap_tile",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap_sched_pkg.sv",
    "rtl/stap_rot_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/tile_sched.sv",
    "rtl/rot_hist.sv",
    "rtl/rot_unit.sv",
    "rtl/regfile_3r2w.sv",
    "rtl/stap_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stap_tb",
    "files": [
      "rtl/axi_read_fsm.sv",
      "rtl/axi_write_fsm.sv",
      "rtl/axi_regs.sv",
      "rtl/bnd_sched.sv",
      "rtl/boundary.sv",
      "rtl/cfg_shadow.sv",
      "rtl/cmac.sv",
      "rtl/det_out.sv",
      "rtl/diag_seq.sv",
      "rtl/drain_seq.sv",
      "rtl/echo_in.sv",
      "rtl/feeder.sv",
      "rtl/filter.sv",
      "rtl/filter_ctrl.sv",
      "rtl/line_fsm.sv",
      "rtl/split_counter.sv",
      "rtl/perf.sv",
      "rtl/r_drain.sv",
      "rtl/recip.sv",
      "rtl/rst_sync.sv",
      "rtl/sched_ctrl.sv",
      "rtl/slot_ctrl.sv",
      "rtl/solve_ctrl.sv",
      "rtl/solver.sv",
      "rtl/sram_256x48.sv",
      "rtl/sram_512x64.sv",
      "rtl/train_fsm.sv",
      "rtl/train_seq.sv",
      "rtl/stap.sv",
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=small_blocks",
      "+test=guard0",
      "+test=det_stall",
      "+test=framing",
      "+test=commit",
      "+test=commit_backlog",
      "+test=resets",
      "+test=axi",
      "+test=clutter",
      "+test=quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stap_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stap_tile/setup.tcl",
    "sdc": [
      "constraints/stap_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
