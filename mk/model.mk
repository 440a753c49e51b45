# Model checks

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Model, then each known fault as CONSTANT:expected message
MODEL_FAULTS_entry_life := \
  SINGLE_WAIT_INDEX:conflicting_group_picked_ahead_of_an_older_one \
  FREE_AT_PICK:free_index_is_not_in_use
MODEL_FAULTS_pick_pipeline := \
  SKIP_ONE_CYCLE:entry_picked_twice \
  ALLOCATION_SKIPS_PICK:wait_counts_every_older_conflicting_entry_not_yet_released \
  RELEASE_AT_PICK:wait_counts_every_older_conflicting_entry_not_yet_released \
  CHECK_STATED_FLOOR:headroom_below_zero_by_less_than_the_longest_group \
  SLOT_IGNORES_PICK:candidate_slot_missed_an_update \
  NO_SPARE:eligible_master_with_a_group_ready_for_two_cycles_offers \
  SPARE_RANKS_HELD_SLOT:eligible_master_with_a_group_ready_for_two_cycles_offers \
  SPARE_KEEPS_OFFER_OF_NEXT_SLOT:entry_picked_twice \
  SPARE_LOADS_WITH_SLOTS:spare_missed_the_edge_of_its_pick

MODELS := entry_life pick_pipeline

.PHONY: model
model:
	@set -e; \
	mkdir -p $(MODEL_BUILD); \
	for name in $(MODELS); do \
	  echo "model: $$name"; \
	  rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off \
	    murphi/$$name.m --output $(MODEL_BUILD)/$$name.c; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name \
	    > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed: $$(grep 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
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
