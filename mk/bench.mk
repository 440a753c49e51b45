# Reference model, testbench and four-state run

BENCH_WORK = build/h_bench
BENCH_RTL = $(sort $(wildcard rtl/*.v))
BENCH_MODELS = $(sort $(wildcard sim/*.v))
BENCH_PERIOD = 1.111
BENCH_THREADS = 4

.PHONY: vectors vectors-check model-test bench xcheck xcheck-fault

# Regenerate the vectors in tests/cases from the model
vectors:
	python3 model/dsch_model.py --vectors tests/cases

# Compare the committed vectors with a fresh generation
vectors-check:
	rm -rf $(BENCH_WORK)/vectors
	python3 model/dsch_model.py --vectors $(BENCH_WORK)/vectors
	@for file in $(BENCH_WORK)/vectors/*.hex; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "vectors-check: FAIL, $$(basename $$file) differs"; exit 1; }; \
	done
	@echo "vectors-check: PASS"

model-test:
	python3 model/dsch_model.py --self-test

# Build the bench with Verilator
$(BENCH_WORK)/verilator/Vdsch_tb: tb/dsch_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	rm -rf $(BENCH_WORK)/verilator
	mkdir -p $(BENCH_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--top-module dsch_tb --Mdir $(BENCH_WORK)/verilator -o Vdsch_tb \
		tb/dsch_tb.sv $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_WORK)/verilator.log 2>&1 \
		|| { tail -20 $(BENCH_WORK)/verilator.log; exit 1; }

# Run every run with the plusargs of design.json, as the sign-off bench does
BENCH_PLUSARGS = python3 -c 'import json; [print(args) for args in json.load(open("design.json"))["bench"]["plusargs"]]'

bench: $(BENCH_WORK)/verilator/Vdsch_tb
	@$(BENCH_PLUSARGS) | { failed=""; total=0; \
	while read -r plusargs; do \
		run=$$(echo "$$plusargs" | sed 's/.*+test=\([^ ]*\).*/\1/'); \
		start=$$(date +%s.%N); \
		$(BENCH_WORK)/verilator/Vdsch_tb +verilator+quiet $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_WORK)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(grep -v '^- ' $(BENCH_WORK)/$$run.log | tail -1); \
		printf 'bench: %-15s %6.2f s  %s\n' $$run $$seconds "$$verdict"; \
		grep '^FIGURE' $(BENCH_WORK)/$$run.log | sed 's/^/bench:                 /'; \
		[ "$$verdict" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	printf 'bench: %.1f s in all runs\n' $$total; \
	if [ -n "$$failed" ]; then echo "bench: FAIL in$$failed (logs in $(BENCH_WORK))"; exit 1; fi; \
	echo "bench: PASS"; }

# Four-state run on Icarus: no control output is X or Z once each reset has acted
XCHECK_RTL = $(BENCH_RTL)

xcheck:
	mkdir -p $(BENCH_WORK)
	iverilog -g2012 -o $(BENCH_WORK)/xcheck.vvp -s dsch_xcheck_tb tb/dsch_xcheck_tb.v \
		$(XCHECK_RTL) $(BENCH_MODELS)
	vvp -n $(BENCH_WORK)/xcheck.vvp | tee $(BENCH_WORK)/xcheck.log
	@grep '^XCHECK' $(BENCH_WORK)/xcheck.log | tail -1 | grep -q '^XCHECK PASS'

# Apply a patch that removes one reset to a copy of the RTL, and expect the run to fail
XCHECK_FAULT = tests/cases/xcheck_lost_reset.patch
XCHECK_COPY = $(BENCH_WORK)/xcheck_fault

xcheck-fault:
	rm -rf $(XCHECK_COPY)
	mkdir -p $(XCHECK_COPY)
	cp -r rtl $(XCHECK_COPY)/rtl
	patch -d $(XCHECK_COPY) -p1 < $(XCHECK_FAULT)
	@if $(MAKE) --no-print-directory xcheck XCHECK_RTL="$$(echo $(XCHECK_COPY)/rtl/*.v)" \
		BENCH_WORK=$(XCHECK_COPY) > $(XCHECK_COPY)/make.log 2>&1; then \
		echo "xcheck-fault: FAIL, the run passed with a reset removed"; exit 1; \
	fi
	@if ! grep -q 'is X or Z' $(XCHECK_COPY)/xcheck.log; then \
		echo "xcheck-fault: FAIL, the run stopped for another reason:"; tail -5 $(XCHECK_COPY)/make.log; exit 1; \
	fi
	@grep -m3 'ERROR\|^XCHECK' $(XCHECK_COPY)/xcheck.log
	@echo "xcheck-fault: PASS, the run failed on the copy with a reset removed"

# Exact weighted shares, outside sign-off's bench
# Sign-off's bench takes the twelve runs of design.json, its limit, so the run
# weights runs here on the same bench, on the checkout's RTL and on a copy with
# a turn-count fault, where the first error must be a share off its weights.
WEIGHTS_PLUSARGS = +test=weights +seed=13 +dp_phase_ns=0.41
WEIGHTS_FAULT = tests/cases/arbiter_turn_count.patch
WEIGHTS_COPY = $(BENCH_WORK)/weights_fault
WEIGHTS_ERROR = ^dsch_tb: ERROR at .*: master [0-9]* had [0-9]* of [0-9]* picks, the weights give

.PHONY: bench-weights test-weights

bench-weights: $(BENCH_WORK)/verilator/Vdsch_tb
	$(BENCH_WORK)/verilator/Vdsch_tb +verilator+quiet $(WEIGHTS_PLUSARGS) +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_WORK)/weights.log 2>&1 || true
	@grep 'picks' $(BENCH_WORK)/weights.log | sed 's/^dsch_tb: /bench-weights: /'
	@verdict=$$(grep '^BENCH ' $(BENCH_WORK)/weights.log | tail -1); \
	if [ "$$verdict" != "BENCH PASS" ]; then echo "bench-weights: FAIL, $${verdict:-no verdict} (log $(BENCH_WORK)/weights.log)"; exit 1; fi; \
	echo "bench-weights: PASS"

test-weights:
	rm -rf $(WEIGHTS_COPY)
	mkdir -p $(WEIGHTS_COPY)
	cp -r rtl $(WEIGHTS_COPY)/rtl
	patch -s -d $(WEIGHTS_COPY) -p1 < $(WEIGHTS_FAULT)
	@if $(MAKE) --no-print-directory bench-weights BENCH_RTL="$$(echo $(WEIGHTS_COPY)/rtl/*.v)" \
		BENCH_WORK=$(WEIGHTS_COPY) > $(WEIGHTS_COPY)/make.log 2>&1; then \
		echo "test-weights: FAIL, the run passed with the turn-count fault"; exit 1; \
	fi
	@if ! grep -m1 '^dsch_tb: ERROR' $(WEIGHTS_COPY)/weights.log | grep -q '$(WEIGHTS_ERROR)'; then \
		echo "test-weights: FAIL, the run stopped for another reason:"; tail -5 $(WEIGHTS_COPY)/make.log; exit 1; \
	fi
	@grep '^dsch_tb: ERROR\|^BENCH' $(WEIGHTS_COPY)/weights.log
	@echo "test-weights: PASS, the run failed on the copy with the turn-count fault"
