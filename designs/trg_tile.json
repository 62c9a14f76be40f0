{
  "top": "trg_tile",
  "files": ["rtl/tile/*.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.903, "target_ns": 0.903}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "trg_top_tb",
    "files": ["rtl/lib/*.v", "rtl/top/*.v", "model/trg_model.sv", "tb/trg_top_tb.sv"],
    "inc": ["rtl"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=flit", "+test=lock", "+test=smp_reset", "+test=apb_reset", "+test=rearm",
                 "+test=order", "+test=registers", "+test=loop", "+test=gray", "+test=shift"]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/trg_tile/setup.tcl", "sdc": ["constraints/trg_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
