# Load enables of the gated registers: rates and the never-missed-update check
#
# The bench is built with its assertions on (Verilator --assert), wrapped by
# tb/dsch_rates.sv, which leaves the locked bench unchanged and counts how
# often each group of gated registers loads. Every run of design.json must
# end in BENCH PASS with no assertion message, and each run's RATE lines are
# printed. The RTL asserts, for each gated group of the candidate slots, queue
# flags, headroom and victim bits, that whenever its enable is low the value
# that the ungated register would have loaded equals the held one ("missed an
# update"), and for each candidate slot, that its held entry belongs to its
# own master ("holds an entry of another master"). The wrapper checks in every
# cycle that the slot that the candidate stage ranks as offered, which loads
# its next entry at the pick, is the slot that the arbiter offers.

ENABLE_WORK ?= build/h_enable
ENABLE_MISS = missed an update\|holds an entry of another master\|ranked a slot other than the arbiter
ENABLE_RTL ?= $(BENCH_RTL)
ENABLE_JOBS = 4
ENABLE_DEPTH = $(shell sed -n 's/^ *parameter QUEUE_DEPTH = \([0-9]*\),.*/\1/p' rtl/dsch.v)

.PHONY: enable-check test-enable-check

enable-check:
	@test -n "$(ENABLE_DEPTH)" || { echo "enable-check: FAIL, QUEUE_DEPTH not found in rtl/dsch.v"; exit 1; }
	rm -rf $(ENABLE_WORK)
	mkdir -p $(ENABLE_WORK)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--top-module dsch_rates -GDEPTH=$(ENABLE_DEPTH) --Mdir $(ENABLE_WORK)/verilator -o Vdsch_rates \
		tb/dsch_rates.sv tb/dsch_tb.sv $(ENABLE_RTL) $(BENCH_MODELS) > $(ENABLE_WORK)/verilator.log 2>&1 \
		|| { tail -20 $(ENABLE_WORK)/verilator.log; echo "enable-check: FAIL, the build stopped"; exit 1; }
	@$(BENCH_PLUSARGS) > $(ENABLE_WORK)/plusargs
	@test -s $(ENABLE_WORK)/plusargs || { echo "enable-check: FAIL, no runs in design.json"; exit 1; }
	@sed 's/.*+test=\([^ ]*\).*/\1/' $(ENABLE_WORK)/plusargs > $(ENABLE_WORK)/runs
	@paste -d'|' $(ENABLE_WORK)/runs $(ENABLE_WORK)/plusargs | xargs -P $(ENABLE_JOBS) -I{} sh -c \
		'run=$${1%%|*}; args=$${1#*|}; timeout 900 $(ENABLE_WORK)/verilator/Vdsch_rates +verilator+quiet $$args +period_ns=$(BENCH_PERIOD) > $(ENABLE_WORK)/$$run.log 2>&1; echo $$? > $(ENABLE_WORK)/$$run.rc' _ {}
	@failed=""; \
	for run in $$(cat $(ENABLE_WORK)/runs); do \
		log=$(ENABLE_WORK)/$$run.log; \
		verdict=$$(grep -v '^- \|^RATE' $$log | tail -1); \
		misses=$$(grep -c '$(ENABLE_MISS)' $$log); \
		errors=$$(grep -c '%Error\|Assertion failed' $$log); \
		printf 'enable-check: %-13s exit %s, %s, %s missed updates, %s errors\n' $$run "$$(cat $(ENABLE_WORK)/$$run.rc)" "$$verdict" $$misses $$errors; \
		grep '^RATE' $$log | sed 's/^/enable-check:   /'; \
		grep -m3 '$(ENABLE_MISS)' $$log | sed 's/^/enable-check:   /'; \
		if [ "$$(cat $(ENABLE_WORK)/$$run.rc)" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$misses != 0 ] || [ $$errors != 0 ] \
			|| [ $$(grep -c '^RATE' $$log) != 6 ]; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "enable-check: FAIL in$$failed"; exit 1; fi; \
	echo "enable-check: PASS, every run passed with no missed update"

# Apply each patch to a copy of the RTL, and expect the check to refuse it
# The first two leave a term out of the candidate slot's load enable: the
# offered slot, and the right quarter's dirty flag. The others drop no
# entry at the pick, rank the offered slot at the next rotation value, keep
# the held entry at the pick, and keep an entry queued in the cycle of its
# pick (a surviving mutant of sign-off's mutant check). A slot that offers the
# picked entry again misses no update, so the queue's assertion that an entry
# is picked only while it is a candidate, or the bench, refuses it.
ENABLE_FAULTS = tests/cases/enable_offer_term_missed.patch tests/cases/enable_wrong_quarter.patch \
	tests/cases/enable_drop_missed.patch \
	tests/cases/enable_offer_rank_turn.patch tests/cases/enable_keep_after_pick.patch \
	tests/cases/enable_picked_still_queued.patch
ENABLE_REFUSED = $(ENABLE_MISS)\|picked while not a candidate\|^BENCH FAIL
ENABLE_COPY ?= build/h_enable_fault

test-enable-check:
	@failed=""; \
	for fault in $(ENABLE_FAULTS); do \
		name=$$(basename $$fault .patch); \
		copy=$(ENABLE_COPY)/$$name; \
		echo "test-enable-check: $$name"; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
		if ! patch -s -d $$copy -p1 < $$fault; then failed="$$failed $$name(patch)"; continue; fi; \
		if $(MAKE) --no-print-directory enable-check ENABLE_RTL="$$(echo $$copy/rtl/*.v)" \
			ENABLE_WORK=$$copy/work > $$copy/make.log 2>&1; then \
			echo "test-enable-check: $$name passed the check"; failed="$$failed $$name"; continue; \
		fi; \
		logs=$$(sed "s|.*|$$copy/work/&.log|" $$copy/work/runs 2>/dev/null); \
		if [ -z "$$logs" ] || ! grep -q '$(ENABLE_REFUSED)' $$logs 2>/dev/null; then \
			tail -5 $$copy/make.log; echo "test-enable-check: $$name stopped for another reason"; failed="$$failed $$name"; continue; \
		fi; \
		grep -h -m1 '$(ENABLE_REFUSED)' $$logs | head -1; \
	done; \
	if [ -n "$$failed" ]; then echo "test-enable-check: FAIL, not refused:$$failed"; exit 1; fi; \
	echo "test-enable-check: PASS, the check refused each of the $(words $(ENABLE_FAULTS)) copies"
