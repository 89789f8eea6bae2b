{
  "top": "zaurak_ics",
  "files": [
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/register_port.sv",
    "build/eco/src/rtl/control_registers.sv",
    "build/eco/src/rtl/booth_multiplier.sv",
    "build/eco/src/rtl/carry_save_tree.sv",
    "build/eco/src/rtl/coefficient_adder.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/prefix_adder.sv",
    "build/eco/src/rtl/error_resolver.sv",
    "build/eco/src/rtl/error_unit.sv",
    "build/eco/src/rtl/beamformer_multiplier.sv",
    "build/eco/src/rtl/beamformer_unit.sv",
    "build/eco/src/rtl/beamformer_control.sv",
    "build/eco/src/rtl/beamformer.sv",
    "build/eco/src/rtl/frame_sequencer.sv",
    "build/eco/src/rtl/zaurak_ics.sv"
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
      "tests/cases",
      "tests/cases_clamp"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=idle_start",
      "+test=strobe_timing",
      "+test=host_clear",
      "+test=clear_after_adapt",
      "+test=zero_reference",
      "+test=saturation",
      "+test=config_boundary +cases=tests/cases_clamp",
      "+test=core_reset +cases=tests/cases_clamp",
      "+test=port_reset +cases=tests/cases_clamp",
      "+test=registers +cases=tests/cases_clamp",
      "+test=clamp_limits +cases=tests/cases_clamp"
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
