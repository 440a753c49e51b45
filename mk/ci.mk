# Continuous integration steps
# The platform copy is made first, alone, since both lanes read it. Lane A
# (the function checks) then runs beside lane B (synthesis and the flow
# through global placement); the checks of the placed database start
# together when lane B ends. Synthesis is a step of its own, so that the
# floorplan stamp, which make computes when it starts, already sees the
# netlist and the stages run once. Every step runs, and `make ci` fails at
# the end if any failed (scripts/ci_lanes.sh).

CI_FIRST = setup
CI_LANE_A = model-test vectors-check ci-function bench-weights test-weights xcheck xcheck-fault enable-check test-enable-check enable-proof test-enable-proof test-withdrawn-macro test-clock-power test-repairs
CI_LANE_B = synth ci-flow ci-floorplan test-floorplan-check
CI_AFTER_B = ci-scan ci-early
CI_STEPS = $(CI_FIRST) $(CI_LANE_A) $(CI_LANE_B) $(CI_AFTER_B)

.PHONY: ci ci-steps ci-function ci-early
ci-steps:
	@echo $(CI_STEPS)

ci:
	@scripts/ci_lanes.sh $(CI_FIRST) -- $(CI_LANE_A) -- $(CI_LANE_B) -- $(CI_AFTER_B)

# Run the locked limits, design rules, testbench, coverage and mutants
ci-function:
	signoff run signoff/dsch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Judge constraints and taps on the placed database
ci-early: build/pnr/3_gplace.odb
	signoff run signoff/dsch.toml --early build/pnr/3_gplace.odb --out build/signoff/ci-early

# Shift a pattern through every chain of the placed database, and see a swapped chain fail
# The four checks write to folders of their own and run side by side.
.PHONY: ci-scan
ci-scan: build/pnr/3_gplace.odb
	$(MAKE) --no-print-directory -j4 -k scan-shift test-scan-shift slvt-check test-slvt OWN_DB=build/pnr/3_gplace.odb SCAN_NETLIST=-
