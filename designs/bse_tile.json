{
  "top": "bse_tile",
  "files": [
    "rtl/bse_clock_gate.sv",
    "rtl/bse_ram_256x64.sv",
    "rtl/bse_regfile_128x64.sv",
    "rtl/bse_tile_booth_encode.sv",
    "rtl/bse_tile_booth_rows.sv",
    "rtl/bse_tile_csa_tree.sv",
    "rtl/bse_tile_interp.sv",
    "rtl/bse_tile_exp.sv",
    "rtl/bse_tile_scale.sv",
    "rtl/bse_tile_accum.sv",
    "rtl/bse_tile_fifo.sv",
    "rtl/bse_tile_issue.sv",
    "rtl/bse_tile_receive.sv",
    "rtl/bse_tile_return.sv",
    "rtl/bse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bse_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeram7_128x64.sv",
      "rtl/bse_sync.sv",
      "rtl/bse_reset_sync.sv",
      "rtl/bse_skid.sv",
      "rtl/bse_ram_256x128.sv",
      "rtl/bse_ram_128x64.sv",
      "rtl/bse_curve_control.sv",
      "rtl/bse_curve_load.sv",
      "rtl/bse_curve_node_pipe.sv",
      "rtl/bse_curve_result.sv",
      "rtl/bse_curve_return.sv",
      "rtl/bse_curve_sequencer.sv",
      "rtl/bse_curve.sv",
      "rtl/bse_ahb_slave.sv",
      "rtl/bse_cmd_fabric.sv",
      "rtl/bse_cmd_core.sv",
      "rtl/bse_return_station.sv",
      "rtl/bse_top_load_station.sv",
      "rtl/bse_top.sv",
      "tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=abort",
      "+test=errors",
      "+test=ahb",
      "+test=stream",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5 +fab_phase_ps=700",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+6 +fab_phase_ps=1900",
      "+test=clear"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
