{
  "top": "dsch",
  "files": [
    "rtl/dsch.v",
    "rtl/dsch_arbiter.v",
    "rtl/dsch_candidate.v",
    "rtl/dsch_hdr_cache.v",
    "rtl/dsch_ingress.v",
    "rtl/dsch_issue.v",
    "rtl/dsch_queue.v",
    "rtl/dsch_readbus.v",
    "rtl/dsch_regfile_128x64.v",
    "rtl/dsch_reset_sync.v",
    "rtl/dsch_size_pred.v",
    "rtl/dsch_sram_256x34.v",
    "rtl/dsch_sram_256x64.v"
  ],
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
    "files": [
      "tb/dsch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/aged.e.hex",
      "tests/cases/aged.p.hex",
      "tests/cases/backpressure.e.hex",
      "tests/cases/backpressure.p.hex",
      "tests/cases/bus.e.hex",
      "tests/cases/bus.p.hex",
      "tests/cases/config.e.hex",
      "tests/cases/config.p.hex",
      "tests/cases/entries.e.hex",
      "tests/cases/entries.p.hex",
      "tests/cases/hits.e.hex",
      "tests/cases/hits.p.hex",
      "tests/cases/ordering.e.hex",
      "tests/cases/ordering.p.hex",
      "tests/cases/resets.e.hex",
      "tests/cases/resets.p.hex",
      "tests/cases/rowhits.e.hex",
      "tests/cases/rowhits.p.hex",
      "tests/cases/single.e.hex",
      "tests/cases/single.p.hex",
      "tests/cases/traces.e.hex",
      "tests/cases/traces.p.hex",
      "tests/cases/workload.e.hex",
      "tests/cases/workload.p.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +dp_phase_ns=0.37",
      "+test=single +seed=2 +dp_phase_ns=0.11",
      "+test=hits +seed=3 +dp_phase_ns=0.52",
      "+test=config +seed=4 +dp_phase_ns=0.83",
      "+test=ordering +seed=5 +dp_phase_ns=0.29",
      "+test=backpressure +seed=6 +dp_phase_ns=0.64",
      "+test=aged +seed=7 +dp_phase_ns=0.05",
      "+test=rowhits +seed=8 +dp_phase_ns=0.46",
      "+test=bus +seed=9 +dp_phase_ns=0.97",
      "+test=resets +seed=10 +dp_phase_ns=0.71",
      "+test=traces +seed=11 +dp_phase_ns=0.19",
      "+test=entries +seed=12 +dp_phase_ns=0.88"
    ],
    "timescale": "1ns/1ps"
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
