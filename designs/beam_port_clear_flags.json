{
  "top": "beam_port",
  "files": [
    "build/eco/clear_flags/src/rtl/slot_generator.sv",
    "build/eco/clear_flags/src/rtl/clock_gate.sv",
    "build/eco/clear_flags/src/rtl/sram_2p_256x32.sv",
    "build/eco/clear_flags/src/rtl/ingress.sv",
    "build/eco/clear_flags/src/rtl/subband_tx.sv",
    "build/eco/clear_flags/src/rtl/subband_rx.sv",
    "build/eco/clear_flags/src/rtl/egress.sv",
    "build/eco/clear_flags/src/rtl/feedthrough.sv",
    "build/eco/clear_flags/src/rtl/dct4_core.sv",
    "build/eco/clear_flags/src/rtl/analysis_window.sv",
    "build/eco/clear_flags/src/rtl/synthesis_window.sv",
    "build/eco/clear_flags/src/rtl/core_sequencer.sv",
    "build/eco/clear_flags/src/rtl/beam_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channelizer_tb",
    "files": [
      "build/eco/clear_flags/src/rtl/reset_sync.sv",
      "build/eco/clear_flags/src/rtl/ingress_station.sv",
      "build/eco/clear_flags/src/rtl/egress_station.sv",
      "build/eco/clear_flags/src/rtl/bank_writer.sv",
      "build/eco/clear_flags/src/rtl/config_parser.sv",
      "build/eco/clear_flags/src/rtl/config_tables.sv",
      "build/eco/clear_flags/src/rtl/read_sequencer.sv",
      "build/eco/clear_flags/src/rtl/crossbar.sv",
      "build/eco/clear_flags/src/rtl/channelizer.sv",
      "build/eco/clear_flags/src/tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/clear_flags/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=straight",
      "+test=phases",
      "+test=groups",
      "+test=fullscale",
      "+test=packets",
      "+test=commit",
      "+test=reset",
      "+test=pulse",
      "+test=clear",
      "+test=flags"
    ],
    "instance": "dut.u_beam_nw"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/clear_flags/src/model/channelizer.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_port/setup.tcl",
    "sdc": [
      "constraints/beam_port.sdc"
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
