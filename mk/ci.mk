# Continuous integration steps, in the order that .ci/run takes them
# Synthesis is a step of its own, so that the floorplan stamp, which make
# computes when it starts, already sees the netlist and the stages run once.

CI_STEPS = model-test vectors-check ci-function xcheck xcheck-fault test-withdrawn-macro synth \
	ci-flow ci-floorplan test-floorplan-check ci-scan ci-early

.PHONY: ci ci-steps ci-function ci-early
ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

# Run the locked limits, design rules, testbench, coverage and mutants
ci-function:
	signoff run signoff/dsch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Judge constraints and taps on the placed database
ci-early: build/pnr/3_gplace.odb
	signoff run signoff/dsch.toml --early build/pnr/3_gplace.odb --out build/signoff/ci-early

# Shift a pattern through every chain of the placed database, and see a swapped chain fail
.PHONY: ci-scan
ci-scan: build/pnr/3_gplace.odb
	$(MAKE) --no-print-directory scan-shift test-scan-shift slvt-check test-slvt OWN_DB=build/pnr/3_gplace.odb SCAN_NETLIST=-
