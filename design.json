{
  "top": "dsch",
  "files": [],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sch",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_dp",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_sch_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_dp_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsch_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/interface.rst",
  "model": "model/dsch_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsch_func.sdc"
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