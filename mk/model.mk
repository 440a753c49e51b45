# Model checks

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Model, then each known fault as CONSTANT:expected message
MODEL_FAULTS_entry_life := \
  SINGLE_WAIT_INDEX:conflicting_group_picked_ahead_of_an_older_one \
  FREE_AT_PICK:free_index_is_not_in_use
MODEL_FAULTS_pick_pipeline := \
  SKIP_ONE_CYCLE:candidate_slot_missed_an_update \
  ALLOCATION_SKIPS_PICK:wait_counts_every_older_conflicting_entry_not_yet_released \
  RELEASE_AT_PICK:wait_counts_every_older_conflicting_entry_not_yet_released \
  CHECK_STATED_FLOOR:headroom_below_zero_by_less_than_the_longest_group \
  SLOT_HOLDS_AT_PICK:entry_picked_twice \
  HELD_IN_CHOICE:entry_picked_twice \
  SLOT_LOAD_IGNORES_OFFER:candidate_slot_missed_an_update \
  PICKED_SLOT_SKIPPED:eligible_master_with_a_group_ready_for_two_cycles_offers \
  HELD_CLASS_IGNORED:candidate_slot_holds_an_entry_of_C1

MODELS := entry_life pick_pipeline

# Runs that must pass, each a model or a model:CONSTANT set to true
MODEL_RUNS := $(MODELS) pick_pipeline:BANK_READINESS

.PHONY: model
model:
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; \
	  constant=$${run#$$name}; \
	  constant=$${constant#:}; \
	  if [ -n "$$constant" ]; then \
	    label="$$name with $$constant"; \
	    verifier=$(MODEL_BUILD)/$$name-$$constant; \
	    sed "s/^  $$constant : false;/  $$constant : true;/" murphi/$$name.m > $$verifier.m; \
	    if ! grep -q "^  $$constant : true;" $$verifier.m; then \
	      echo "model: $$constant not found in murphi/$$name.m"; \
	      exit 1; \
	    fi; \
	  else \
	    label=$$name; \
	    verifier=$(MODEL_BUILD)/$$name; \
	    cp murphi/$$name.m $$verifier.m; \
	  fi; \
	  echo "model: $$label"; \
	  rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off \
	    $$verifier.m --output $$verifier.c; \
	  cc -std=c11 -O2 -mcx16 -o $$verifier $$verifier.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $$verifier > $$verifier.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$verifier.log; then \
	    echo "model: $$label FAILED (exit $$status), see $$verifier.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$label passed: $$(grep 'states, .* rules fired' $$verifier.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done; \
	$(MAKE) --no-print-directory model-faults

# Each known fault must be found again, with its own message
.PHONY: model-faults
model-faults:
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	for name in $(MODELS); do \
	  case $$name in \
	    entry_life) faults="$(MODEL_FAULTS_entry_life)";; \
	    pick_pipeline) faults="$(MODEL_FAULTS_pick_pipeline)";; \
	  esac; \
	  for fault in $$faults; do \
	    constant=$${fault%%:*}; \
	    message=$$(echo $${fault#*:} | tr _ ' '); \
	    variant=$(MODEL_BUILD)/$$name-$$constant; \
	    echo "model: $$name with $$constant"; \
	    sed "s/^  $$constant : false;/  $$constant : true;/" murphi/$$name.m > $$variant.m; \
	    if ! grep -q "^  $$constant : true;" $$variant.m; then \
	      echo "model: $$constant not found in murphi/$$name.m"; \
	      exit 1; \
	    fi; \
	    rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off $$variant.m --output $$variant.c; \
	    cc -std=c11 -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	    status=0; \
	    timeout $(MODEL_SECONDS) $$variant > $$variant.log 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "$$message" $$variant.log; then \
	      echo "model: $$name with $$constant FAILED, expected \"$$message\" (exit $$status)"; \
	      exit 1; \
	    fi; \
	    echo "model: $$name with $$constant found \"$$message\""; \
	  done; \
	done
