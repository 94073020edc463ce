{
  "top": "projector",
  "files": [
    "rtl/projector_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/mul32x13.sv",
    "rtl/sum_tree.sv",
    "rtl/ray_stepper.sv",
    "rtl/ray_context.sv",
    "rtl/bank_pipe.sv",
    "rtl/projector_lane.sv",
    "rtl/stall_ctrl.sv",
    "rtl/ray_input.sv",
    "rtl/sum_output.sv",
    "rtl/brick_port.sv",
    "rtl/cfg_port.sv",
    "rtl/projector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "projector_tb",
    "files": [
      "tb/projector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slanted",
      "+test=hazards",
      "+test=ordering",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=transpose",
      "+test=extremes",
      "+test=brick",
      "+test=registers",
      "+test=resets",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/projector_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware extensions for embedded image processors, section 4.2.3"
    ]
  }
}
