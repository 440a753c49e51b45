# Register enable proof

PROOF_WORK ?= build/formal
PROOF_RELEASE = 145a77b
PROOF_UNITS = queue victim headroom class choice slots spare

.PHONY: enable-proof test-enable-proof

# Prove every gated register
# Against release 1.2: the queue flags, the victim bits, and the candidate's
# class registers and slots (C2) with every load forced high. Against their own
# ungated copies: the headroom, and the candidate's slots and spares (k-induction
# at 36 entries with the entries of masters 0 and 5). Against a reference of the
# spare's choice: each master's spare (C3) and the spare's last burst, at the
# queue depth of rtl/dsch.v from any state.
enable-proof:
	@formal/enable_proof.sh $(PROOF_RELEASE) rtl $(PROOF_WORK)/enable $(PROOF_UNITS)
	@echo "enable-proof: not proven here: the slot gating with other masters or groups 2 and 3, that the candidate's rotation equals the arbiter's, and the arbiter's use of the spare"

# Drop the bank-state update from the queue flags' enable in a copy
# Only the row_hit proofs may fail, and each with a counterexample.
PROOF_FAULT = tests/cases/enable_proof_lost_refresh.patch
PROOF_COPY ?= $(PROOF_WORK)/fault

test-enable-proof:
	rm -rf $(PROOF_COPY)
	mkdir -p $(PROOF_COPY)
	cp -r rtl $(PROOF_COPY)/rtl
	patch -s -d $(PROOF_COPY) -p1 < $(PROOF_FAULT)
	@{ formal/enable_proof.sh $(PROOF_RELEASE) $(PROOF_COPY)/rtl $(PROOF_COPY)/work queue; echo $$? > $(PROOF_COPY)/status; } \
		| tee $(PROOF_COPY)/proof.log
	@test "$$(cat $(PROOF_COPY)/status)" != 0 \
		|| { echo "test-enable-proof: FAIL, the proof passed without the bank-state update in the enable"; exit 1; }
	@failures=$$(sed -n 's/^enable-proof: queue: not proven: \([^ ]*\).*/\1/p' $(PROOF_COPY)/proof.log); \
	test -n "$$failures" \
		|| { echo "test-enable-proof: FAIL, the proof stopped before any register failed"; exit 1; }; \
	others=$$(echo "$$failures" | grep -v '^dsch_queue\.g_entry\.[0-9]*\.row_hit$$'); \
	test -z "$$others" \
		|| { echo "test-enable-proof: FAIL, other registers failed:" $$others; exit 1; }; \
	counts=$$(sed -n 's/^enable-proof: queue: \([0-9]*\) of \([0-9]*\) gated registers proven$$/\1 \2/p' $(PROOF_COPY)/proof.log); \
	test $$(($${counts% *} + $$(echo "$$failures" | wc -l))) = "$${counts#* }" \
		|| { echo "test-enable-proof: FAIL, proven and failed registers do not add up ($$counts)"; exit 1; }; \
	for partition in $$failures; do \
		test -s $(PROOF_COPY)/work/queue/dsch_queue/strategies/$$partition/next_state/trace.vcd \
			|| { echo "test-enable-proof: FAIL, no counterexample for $$partition"; exit 1; }; \
	done; \
	echo "test-enable-proof: PASS, row_hit failed with a counterexample in $$(echo "$$failures" | wc -l) entries, every other register was proven"

# Two survivors of sign-off's mutant check that the bench missed must fail
# the queue's proof at row_hit
PROOF_SURVIVORS = tests/cases/enable_row_hit_kept.patch tests/cases/enable_row_hit_never_loads.patch

test-enable-proof: test-enable-proof-survivors
.PHONY: test-enable-proof-survivors
test-enable-proof-survivors:
	@failed=""; \
	for fault in $(PROOF_SURVIVORS); do \
		name=$$(basename $$fault .patch); \
		copy=$(PROOF_WORK)/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
		if ! patch -s -d $$copy -p1 < $$fault; then failed="$$failed $$name(patch)"; continue; fi; \
		if formal/enable_proof.sh $(PROOF_RELEASE) $$copy/rtl $$copy/work queue > $$copy/proof.log 2>&1; then \
			echo "test-enable-proof: $$name passed the proof"; failed="$$failed $$name"; continue; \
		fi; \
		if ! grep -q '^enable-proof: queue: not proven: .*row_hit' $$copy/proof.log; then \
			tail -5 $$copy/proof.log; echo "test-enable-proof: $$name stopped for another reason"; failed="$$failed $$name"; continue; \
		fi; \
		echo "test-enable-proof: $$name refused: $$(grep -m1 '^enable-proof: queue: not proven' $$copy/proof.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-enable-proof: FAIL, not refused:$$failed"; exit 1; fi; \
	echo "test-enable-proof: PASS, both survivors refused at row_hit"

# Faults of the candidate's choice that the bench's twelve runs pass must fail
# a proof: one in the slot choice (C2), refused by the unit choice against
# release 1.2, and three in the spare's choice (C3), refused by the unit spare
# against its reference; two of those are survivors of sign-off's mutant check,
# each in one master's spare, whose proof alone is run. Each patch is named with
# the unit that must refuse it and, for the unit spare, the masters to prove.
CHOICE_FAULTS = tests/cases/choice_slot_group.patch:choice tests/cases/choice_spare_offer.patch:spare \
	tests/cases/choice_spare_other_stuck.patch:spare:11 tests/cases/choice_spare_hit_stuck.patch:spare:2

test-enable-proof: test-enable-proof-choice
.PHONY: test-enable-proof-choice
test-enable-proof-choice:
	@failed=""; \
	for case in $(CHOICE_FAULTS); do \
		fault=$${case%%:*}; rest=$${case#*:}; unit=$${rest%%:*}; \
		masters=$$(echo "$$rest" | sed -n 's/^[a-z]*://p' | tr ',' ' '); \
		name=$$(basename $$fault .patch); \
		copy=$(PROOF_WORK)/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
		if ! patch -s -d $$copy -p1 < $$fault; then failed="$$failed $$name(patch)"; continue; fi; \
		echo "test-enable-proof: $$name, unit $$unit"; \
		if SPARE_MASTERS="$$masters" formal/enable_proof.sh $(PROOF_RELEASE) $$copy/rtl $$copy/work $$unit > $$copy/proof.log 2>&1; then \
			echo "test-enable-proof: $$name passed the proof"; failed="$$failed $$name"; continue; \
		fi; \
		case $$unit in \
			choice) refusal='^enable-proof: choice: not proven: dsch_candidate\.cand_' ;; \
			spare) refusal='^enable-proof: spare: master [0-9]* FAIL' ;; \
		esac; \
		if ! grep -q "$$refusal" $$copy/proof.log; then \
			tail -5 $$copy/proof.log; echo "test-enable-proof: $$name stopped for another reason"; failed="$$failed $$name"; continue; \
		fi; \
		echo "test-enable-proof: $$name refused: $$(grep -c "$$refusal" $$copy/proof.log) $$([ $$unit = choice ] && echo registers || echo masters) not proven, first $$(grep -m1 "$$refusal" $$copy/proof.log | cut -d' ' -f3-5)"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-enable-proof: FAIL, not refused:$$failed"; exit 1; fi; \
	echo "test-enable-proof: PASS, the $(words $(CHOICE_FAULTS)) choice faults refused"
