# Floorplan, scan and placement

PNR_DIR = build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/dsch_func.sdc
PNR_PLATFORM_DIR ?= $(PLATFORM_COPY)
PNR_COMMON = flow/common.tcl flow/settings.tcl flow/dsch_rc.tcl flow/hold_guard.tcl mk/pnr.mk
PNR_PLATFORM_READY = $(if $(filter $(PLATFORM_COPY),$(PNR_PLATFORM_DIR)),build/platform/asap7.done)

# Settings shared with the synthesis flow
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) PNR_SDC="$(PNR_SDC)" \
	SYNTH_NETLIST=$(PNR_NETLIST) ASAP7_USE_VT="$(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)"
PNR_OPENROAD = $(PNR_ENV) openroad -no_init -exit -threads
# Global placement runs on 8 threads, the other stages on 4. Each count is
# fixed, since a run repeats exactly only at the same count.
GPLACE_THREADS = 8

# Run one stage into its log, and keep the log of a failed run
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@echo "$(1): openroad $(2), log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); \
	if $(PNR_OPENROAD) $(if $(3),$(3),4) $(2) > $(PNR_DIR)/$(1).log 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 $(PNR_DIR)/$(1).log; echo "$(1): FAILED, see $(PNR_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: floorplan scan gplace place cts ci-flow ci-floorplan layout-picture floorplan-report
floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
gplace: $(PNR_DIR)/3_gplace.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb

# A stage reruns when the content of its scripts, settings, netlist or SDC
# changes (through the stamps), or when the stage before it has rerun.
.SECONDEXPANSION:

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_DONE) $$(call content_stamp,$$(notdir $$(PNR_DIR))_floorplan,$$(PNR_NETLIST) $$(PNR_COMMON) \
		flow/floorplan.tcl flow/pdn.tcl) | $$(PNR_PLATFORM_READY)
	$(call pnr_stage,floorplan,flow/floorplan.tcl)
	@sed -n '/^Outline derivation/,/bus stage cells/p' $(PNR_DIR)/floorplan.log

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb $$(call content_stamp,$$(notdir $$(PNR_DIR))_scan,$$(PNR_COMMON) \
		flow/scan_swap.tcl)
	$(call pnr_stage,scan,flow/scan_swap.tcl)
	@grep '^scan_swap:' $(PNR_DIR)/scan.log

$(PNR_DIR)/3_gplace.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/2_scan.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_gplace,$$(PNR_COMMON) $$(PNR_SDC) flow/gplace.tcl flow/scan_stitch.tcl)
	$(call pnr_stage,gplace,flow/gplace.tcl,$(GPLACE_THREADS))
	@grep -E '^(scan_stitch|flow_checks):' $(PNR_DIR)/gplace.log

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_gplace.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_place,$$(PNR_COMMON) $$(PNR_SDC) flow/place.tcl)
	$(call pnr_stage,place,flow/place.tcl)
	@sed -n '/^place: summary/,$$p' $(PNR_DIR)/place.log

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_place.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_cts,$$(PNR_COMMON) $$(PNR_SDC) flow/cts.tcl)
	$(call pnr_stage,cts,flow/cts.tcl)
	@grep -E '^cts: (macro|.*insertion|.*WNS|hold|cells)' $(PNR_DIR)/cts.log

# Flow through global placement, which stops on its own checks
ci-flow: $(PNR_DIR)/3_gplace.odb

# Hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(PNR_DIR)/3_gplace.odb
CHECK_SETTINGS ?= flow/settings.tcl
ci-floorplan: $(PNR_DIR)/3_gplace.odb
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

floorplan-report: $(PNR_DIR)/2_scan.odb
	@TABLE_DB=$(PNR_DIR)/2_scan.odb openroad -no_init -exit scripts/floorplan_table.tcl | sed -n '/^Die/,$$p'

layout-picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PNR_DIR)/4_place.odb scripts/layout_picture.py scripts/write_def.tcl
	PICTURE_DB=$(PNR_DIR)/4_place.odb PICTURE_DEF=$(PNR_DIR)/4_place.def \
		openroad -no_init -exit scripts/write_def.tcl > $(PNR_DIR)/layout-picture.log 2>&1
	PNR_PLATFORM_DIR=$(PNR_PLATFORM_DIR) $(PYTHON_EXE) scripts/layout_picture.py \
		$(PNR_DIR)/4_place.def $@

# Show the floorplan check failing on settings with signals on M8
.PHONY: test-floorplan-check
test-floorplan-check: $(PNR_DIR)/3_gplace.odb
	@echo "test-floorplan-check: running the check on tests/cases/floorplan_signal_m8.tcl"
	@if CHECK_DB=$(PNR_DIR)/3_gplace.odb CHECK_SETTINGS=tests/cases/floorplan_signal_m8.tcl \
		CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(PNR_DIR)/test-floorplan-check.log 2>&1; then \
		echo "test-floorplan-check: FAIL, the check passed signals on M8"; exit 1; \
	fi
	@grep -q "signal routing reaches M8" $(PNR_DIR)/test-floorplan-check.log || \
		{ tail -5 $(PNR_DIR)/test-floorplan-check.log; echo "test-floorplan-check: FAIL, stopped for another reason"; exit 1; }
	@echo "test-floorplan-check: PASS, the check refused signals on M8"

# Free-branch clock power of the tree stage's database, at TT on placement parasitics
.PHONY: tree-estimate
tree-estimate: $(PNR_DIR)/5_cts.odb scripts/clock_tree.tcl scripts/tree_estimate.tcl
	CLOCK_TREE_DB=$(PNR_DIR)/5_cts.odb CLOCK_TREE_TABLE=$(PNR_DIR)/cts_tree.tsv \
		openroad -no_init -exit scripts/clock_tree.tcl > $(PNR_DIR)/tree-estimate.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/tree-estimate.log; exit 1; }
	$(PNR_ENV) ESTIMATE_DB=$(PNR_DIR)/5_cts.odb ESTIMATE_TABLE=$(PNR_DIR)/cts_tree.tsv \
		openroad -no_init -exit -threads 4 scripts/tree_estimate.tcl >> $(PNR_DIR)/tree-estimate.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/tree-estimate.log; exit 1; }
	@grep '^tree_estimate:' $(PNR_DIR)/tree-estimate.log
