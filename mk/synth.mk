# Synthesis

SYNTH_WORK = $(CURDIR)/build/orfs
SYNTH_RESULTS = build/orfs/results/asap7/dsch/base
SYNTH_REPORTS = build/orfs/reports/asap7/dsch/base
SYNTH_NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v
SYNTH_DONE = build/orfs/synth.done
SYNTH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = $(SYNTH_RTL) flow/config.mk flow/synth_dsch.tcl \
	constraints/dsch_func.sdc mk/synth.mk
SYNTH_STAMP := $(call content_stamp,synth,$(SYNTH_INPUTS))

# The platform sets DONT_USE_CELLS outright, so the list is given here. Yosys
# maps every flop to DFFHQx4 otherwise, which has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_WORK) \
	FLOW_VARIANT=base NUM_CORES=4 DSCH_RTL="$(SYNTH_RTL)" \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth synth-report
synth: $(SYNTH_DONE) $(SYNTH_REPORTS)/synth_summary.txt

# The marker is written last, so a run that stops part way is redone
$(SYNTH_DONE): $(SYNTH_STAMP) $(PLATFORM_STAMP) | build/platform/asap7.done
	rm -f $@
	@test -n "$(SYNTH_RTL)" || { echo "synth: ERROR design.json lists no RTL files"; exit 1; }
	@echo "synth: $(words $(SYNTH_RTL)) RTL files into $(SYNTH_NETLIST)"
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $(SYNTH_STAMP) $@

# Summary and worst paths at the slow corner
SYNTH_VT = $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)
SYNTH_REPORT_STAMP := $(call content_stamp,synth_report,scripts/synth_report.tcl constraints/dsch_func.sdc)

$(SYNTH_REPORTS)/synth_summary.txt: $(SYNTH_DONE) $(SYNTH_REPORT_STAMP)
	PLATFORM_DIR=$(PLATFORM_COPY) ASAP7_USE_VT="$(SYNTH_VT)" \
		SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_SDC=constraints/dsch_func.sdc \
		sta -threads 4 -no_init -no_splash -exit scripts/synth_report.tcl > $@.partial 2>&1 \
		|| { tail -20 $@.partial; exit 1; }
	mv $@.partial $@
	@sed -n '/synth_report: results/,/synth_report: worst paths/p' $@

synth-report: $(SYNTH_REPORTS)/synth_summary.txt
	@cat $<
