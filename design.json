{
  "top": "tde",
  "files": [
    "rtl/tde_pkg.sv",
    "rtl/tde_clock_gate.sv",
    "rtl/tde_tile_ram.sv",
    "rtl/tde_luma_ram.sv",
    "rtl/tde_acc_ram.sv",
    "rtl/tde_config.sv",
    "rtl/tde_detect.sv",
    "rtl/tde_tile_buffer.sv",
    "rtl/tde_luma_window.sv",
    "rtl/tde_sad_column.sv",
    "rtl/tde_sad_compare.sv",
    "rtl/tde_search.sv",
    "rtl/tde_acc_window.sv",
    "rtl/tde_gain.sv",
    "rtl/tde_blend.sv",
    "rtl/tde_stream_out.sv",
    "rtl/tde.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.658, "target_ns": 0.658}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tde_tb",
    "files": ["tb/tde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=stalls +seed=1",
      "+test=stalls +case=stalls +seed=2",
      "+test=stalls +case=widths +seed=3",
      "+test=hold +case=onetile +hold=pix",
      "+test=hold +case=onetile +hold=wb",
      "+test=hold +case=onetile +hold=both",
      "+test=mild +case=packets +seed=4",
      "+test=mild +case=malformed +seed=5",
      "+test=reset +case=stalls +seed=6",
      "+test=plain +case=restart +verilator+rand+reset+2 +verilator+seed+7",
      "+test=plain +case=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tde_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
