run,date,commit,stage,wns_sch_ps,tns_sch_ps,wns_dp_ps,hold_ps,overflow,drc,cells,util_pct,notes
synth-d128,2026-12-24,2ba9ffa,synthesis,-77.4,-36800,,-14,,,87848,,QUEUE_DEPTH 128; ideal clocks and no wires; 11551 + 548 flops
synth-d96,2026-12-24,a50b9c0,synthesis,,,,,,,70397,,QUEUE_DEPTH 96; 9695 + 548 flops; 22 scan chains
place-d128-trial,2026-12-24,a50b9c0,detailed placement,-174.4,-106754,315.6,,,,94732,53.8,QUEUE_DEPTH 128; repair reached -60 ps; legalization lost 115 ps around the detached bus fence
