{
  "top": "beam_port",
  "files": [
    "rtl/slot_generator.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ingress.sv",
    "rtl/subband_tx.sv",
    "rtl/subband_rx.sv",
    "rtl/egress.sv",
    "rtl/feedthrough.sv",
    "rtl/dct4_core.sv",
    "rtl/analysis_window.sv",
    "rtl/synthesis_window.sv",
    "rtl/core_sequencer.sv",
    "rtl/beam_port.sv"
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
      "rtl/reset_sync.sv",
      "rtl/ingress_station.sv",
      "rtl/egress_station.sv",
      "rtl/bank_writer.sv",
      "rtl/config_parser.sv",
      "rtl/config_tables.sv",
      "rtl/read_sequencer.sv",
      "rtl/crossbar.sv",
      "rtl/channelizer.sv",
      "tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "instance": "dut.u_beam_ne"
  },
  "spec": "doc/interface.rst",
  "model": "model/channelizer.py",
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
