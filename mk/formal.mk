# Register enable proof

PROOF_WORK ?= build/formal
PROOF_RELEASE = 145a77b
PROOF_UNITS = queue victim headroom class slots choice

.PHONY: enable-proof test-enable-proof

# Prove every gated register and the candidate's choice
# Against release 1.2: the queue flags, the victim bits and the candidate's class
# registers. Against their own ungated copies: the headroom, and the candidate's
# slots (k-induction at 36 entries with the entries of masters 0 and 5). Against
# the choice rule: each master's slots in the ungated candidate after every edge,
# at the queue depth of rtl/dsch.v from reset, by k-induction under assumptions
# on the queue and the arbiter that the proof states.
enable-proof:
	@formal/enable_proof.sh $(PROOF_RELEASE) rtl $(PROOF_WORK)/enable $(PROOF_UNITS)
	@echo "enable-proof: not proven here: the slot gating with other masters or groups 2 and 3, that the candidate's rotation equals the arbiter's, the choice rule in the gated candidate beyond the slot proof's depth and masters, the choice's assumptions on the queue and the arbiter (one offering master picked, pick_slot and pick_position naming the last pick, a picked entry not eligible, masters and last bursts changing only at allocation), and the order inside a class, which is free"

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

# Faults of the candidate's slots must fail a proof: four in the choice, each
# refused by the unit choice for one master, and one in the slot load enable,
# refused by the unit slots. Each patch is named with the unit that must refuse
# it and, for the unit choice, the masters to prove.
CHOICE_FAULTS = tests/cases/choice_keep_picked.patch:choice:3 tests/cases/choice_held_chosen.patch:choice:6 \
	tests/cases/choice_held_class_register.patch:choice:9 tests/cases/choice_hit_over_aged.patch:choice:12 \
	tests/cases/choice_slot_load_offer.patch:slots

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
		if CHOICE_MASTERS="$$masters" formal/enable_proof.sh $(PROOF_RELEASE) $$copy/rtl $$copy/work $$unit > $$copy/proof.log 2>&1; then \
			echo "test-enable-proof: $$name passed the proof"; failed="$$failed $$name"; continue; \
		fi; \
		case $$unit in \
			choice) refusal='^enable-proof: choice: master [0-9]* FAIL'; traces="$$copy/work/choice/master_*/candidate_slots_choice/engine_0/trace.vcd" ;; \
			slots) refusal='^enable-proof: slots: FAIL'; traces="$$copy/work/slots/candidate_slots_slots/engine_0/trace.vcd" ;; \
		esac; \
		if ! grep -q "$$refusal" $$copy/proof.log; then \
			tail -5 $$copy/proof.log; echo "test-enable-proof: $$name stopped for another reason"; failed="$$failed $$name"; continue; \
		fi; \
		if ! ls $$traces > /dev/null 2>&1; then \
			echo "test-enable-proof: $$name failed without a counterexample"; failed="$$failed $$name"; continue; \
		fi; \
		echo "test-enable-proof: $$name refused with a counterexample: $$(grep -m1 'failed assertion' $$copy/proof.log | sed 's/.* at //')"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-enable-proof: FAIL, not refused:$$failed"; exit 1; fi; \
	echo "test-enable-proof: PASS, the $(words $(CHOICE_FAULTS)) slot faults refused"
