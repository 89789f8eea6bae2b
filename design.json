{
  "top": "zaurak_ics",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/register_port.sv",
    "rtl/control_registers.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_tree.sv",
    "rtl/coefficient_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/prefix_adder.sv",
    "rtl/error_resolver.sv",
    "rtl/error_unit.sv",
    "rtl/beamformer_multiplier.sv",
    "rtl/beamformer_unit.sv",
    "rtl/beamformer_control.sv",
    "rtl/beamformer.sv",
    "rtl/frame_sequencer.sv",
    "rtl/zaurak_ics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zaurak_ics_tb",
    "files": [
      "tb/zaurak_ics_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=idle_start",
      "+test=strobe_timing",
      "+test=host_clear",
      "+test=config_boundary",
      "+test=clear_after_adapt",
      "+test=zero_reference",
      "+test=core_reset",
      "+test=port_reset",
      "+test=saturation",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zaurak_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
