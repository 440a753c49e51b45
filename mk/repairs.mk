# Scheduler repairs since release 1.2

# Select the release and the bench copy
REPAIRS_WORK ?= build/repairs
REPAIRS_RELEASE ?= eb96c7b
REPAIRS_RTL ?= $(BENCH_RTL)
REPAIRS_PATCH = tests/cases/bench_select_phases.patch
REPAIRS_RUN = single

# List the cases, phases and messages
# The first error of each case must match. The payload case may print either
# group contents message, because the wrong fields can include the tag.
REPAIRS_CASES = payload stream aged pairs weights
REPAIRS_PHASES_payload = 11 21
REPAIRS_PHASES_stream = 21 22
REPAIRS_PHASES_aged = 22 30
REPAIRS_PHASES_pairs = 30 51
REPAIRS_PHASES_weights = 51 71
REPAIRS_ERROR_payload = ^command [0-9a-f]*\(, expected [0-9a-f]* for burst [0-9]* of tag [0-9]*\| has tag [0-9]*, which no queued request has\)$$
REPAIRS_ERROR_stream = ^one_master_commands_per_cycle is [0-9.]*, below one command per cycle$$
REPAIRS_ERROR_aged = ^master [0-9]* had [0-9]* of 28 picks, the weights give 16 to 16$$
REPAIRS_ERROR_pairs = $(REPAIRS_ERROR_stream)
REPAIRS_ERROR_weights = ^master [0-9]* had [0-9]* of 32 picks, the weights give 0 to 0$$

# Build the bench copy on one RTL (folder, description, files)
define repairs_build
@echo "test-repairs: build the bench on $(2)"
@start=$$(date +%s); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--top-module dsch_tb --Mdir $(REPAIRS_WORK)/$(1)/verilator -o Vdsch_tb \
		$(REPAIRS_WORK)/tb/dsch_tb.sv $(3) $(BENCH_MODELS) > $(REPAIRS_WORK)/$(1)/verilator.log 2>&1 \
		|| { tail -20 $(REPAIRS_WORK)/$(1)/verilator.log; echo "test-repairs: FAIL, the build on $(2) stopped"; exit 1; }; \
	test -x $(REPAIRS_WORK)/$(1)/verilator/Vdsch_tb || { echo "test-repairs: FAIL, no bench built on $(2)"; exit 1; }; \
	echo "test-repairs: built on $(2) in $$(( $$(date +%s) - start )) s"
endef

.PHONY: test-repairs

test-repairs:
# Copy and patch the bench
	@echo "test-repairs: bench copy with $(REPAIRS_PATCH)"
	@rm -rf $(REPAIRS_WORK)
	@mkdir -p $(REPAIRS_WORK)/tb $(REPAIRS_WORK)/release/rtl $(REPAIRS_WORK)/checkout
	@date +%s > $(REPAIRS_WORK)/start
	@cp tb/dsch_tb.sv $(REPAIRS_WORK)/tb/dsch_tb.sv
	@patch -s -d $(REPAIRS_WORK) -p1 < $(REPAIRS_PATCH) || { echo "test-repairs: FAIL, $(REPAIRS_PATCH) does not apply"; exit 1; }

# Take the release's RTL from its own file list
	@files=$$(git ls-tree --name-only $(REPAIRS_RELEASE) rtl/ | grep '\.v$$'); \
	test -n "$$files" || { echo "test-repairs: FAIL, no RTL in rtl/ of $(REPAIRS_RELEASE)"; exit 1; }; \
	for file in $$files; do \
		git show $(REPAIRS_RELEASE):$$file > $(REPAIRS_WORK)/release/$$file || exit 1; \
	done; \
	echo "test-repairs: $$(echo $$files | wc -w) RTL files of $(REPAIRS_RELEASE) (commit $$(git rev-parse --short $(REPAIRS_RELEASE)))"

# Build on both RTL sets
	$(call repairs_build,release,the RTL of $(REPAIRS_RELEASE),$(REPAIRS_WORK)/release/rtl/*.v)
	$(call repairs_build,checkout,the checkout's RTL,$(REPAIRS_RTL))

# Run each case on both, then the whole run
	@plusargs=$$(python3 -c 'import json; print(next(args for args in json.load(open("design.json"))["bench"]["plusargs"] if "+test=$(REPAIRS_RUN) " in args + " "))') \
		|| { echo "test-repairs: FAIL, no run $(REPAIRS_RUN) in design.json"; exit 1; }; \
	echo "test-repairs: plusargs $$plusargs"; \
	run() { \
		log=$(REPAIRS_WORK)/$$1/$$2.log; binary=$(REPAIRS_WORK)/$$1/verilator/Vdsch_tb; shift 2; \
		timeout 600 $$binary +verilator+quiet $$plusargs "$$@" +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		verdict=$$(grep '^BENCH ' $$log | tail -1); \
		error=$$(grep -m1 '^dsch_tb: ERROR' $$log | sed 's/^dsch_tb: ERROR at [^:]*: //'); \
		test -n "$$verdict" || { echo "test-repairs: FAIL, $$log has no verdict"; return 1; }; \
	}; \
	phases() { \
		grep -q "^dsch_tb: streams start at phase $$1," $$log && grep -q "^dsch_tb: streams end before phase $$2," $$log \
			|| { echo "test-repairs: FAIL, $$log does not show phases $$1 to $$2"; return 1; }; \
	}; \
	check() { \
		run release $$1 +first_phase=$$2 +end_phase=$$3 && phases $$2 $$3 || return 1; \
		case "$$verdict" in \
			"BENCH FAIL"*) ;; \
			*) echo "test-repairs: FAIL, case $$1 passed on the RTL of $(REPAIRS_RELEASE)"; return 1 ;; \
		esac; \
		echo "$$error" | grep -q "$$4" \
			|| { echo "test-repairs: FAIL, case $$1 failed on the RTL of $(REPAIRS_RELEASE) with another error: $$error"; return 1; }; \
		echo "test-repairs: $$1, phases $$2 to $$3, fails on the RTL of $(REPAIRS_RELEASE): $$error"; \
		run checkout $$1 +first_phase=$$2 +end_phase=$$3 && phases $$2 $$3 || return 1; \
		test "$$verdict" = "BENCH PASS" \
			|| { echo "test-repairs: FAIL, case $$1 failed on the checkout's RTL: $$error"; return 1; }; \
		echo "test-repairs: $$1, phases $$2 to $$3, passes on the checkout's RTL"; \
	}; \
	failed=""; \
	$(foreach case,$(REPAIRS_CASES),check $(case) $(REPAIRS_PHASES_$(case)) '$(REPAIRS_ERROR_$(case))' || failed="$$failed $(case)";) \
	run release whole || failed="$$failed whole"; \
	echo "test-repairs: whole run $(REPAIRS_RUN) on the RTL of $(REPAIRS_RELEASE): $$verdict"; \
	run checkout whole || failed="$$failed whole"; \
	echo "test-repairs: whole run $(REPAIRS_RUN) on the checkout's RTL: $$verdict"; \
	test "$$verdict" = "BENCH PASS" || failed="$$failed whole"; \
	echo "test-repairs: $$(( $$(date +%s) - $$(cat $(REPAIRS_WORK)/start) )) s in all, logs in $(REPAIRS_WORK)"; \
	if [ -n "$$failed" ]; then echo "test-repairs: FAIL in$$failed"; exit 1; fi; \
	echo "test-repairs: PASS"
