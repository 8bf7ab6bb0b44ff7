{
  "top": "erding_sfp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/register_fifo.sv",
    "rtl/bank_memory.sv",
    "rtl/control_registers.sv",
    "rtl/view_sequencer.sv",
    "rtl/voxel_input.sv",
    "rtl/iterative_divider.sv",
    "rtl/column_geometry.sv",
    "rtl/transaxial_integrator.sv",
    "rtl/axial_stepper.sv",
    "rtl/column_path.sv",
    "rtl/weight_broadcast.sv",
    "rtl/product_lane.sv",
    "rtl/accumulation_bank.sv",
    "rtl/backprojection_sum.sv",
    "rtl/projection_datapath.sv",
    "rtl/voxel_output.sv",
    "rtl/window_port.sv",
    "rtl/erding_sfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "erding_sfp_tb",
    "files": [
      "tb/erding_sfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=reset_before_address +case=forward_basic +status=forward_drain",
      "+test=reset_before_beat +case=backprojection_basic +status=vout_held,backprojection_basic",
      "+test=stalls +case=row_step_half +seed=1 +status=forward_no_drain,edge_lanes",
      "+test=stalls +case=row_step_quarter +seed=2 +status=drain_back_pressure",
      "+test=stalls +case=saturation +seed=3 +status=same_cycle,saturation",
      "+test=cfg_reset_commit +case=back_to_back +status=held_commit",
      "+test=stalls +case=stream_errors +seed=4 +status=consecutive_cycles",
      "+test=plain +case=window_edges +status=core_reset_mid_view,window_edges",
      "+test=core_reset +case=forward_basic +seed=5 +status=core_reset_after_clip",
      "+test=cfg_reset +case=truncation +seed=6 +status=cfg_reset_mid_view,truncation",
      "+test=core_reset +case=saturation +seed=7 +status=cfg_reset_after_clip",
      "+test=workload +case=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/erding_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/erding_sfp.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
