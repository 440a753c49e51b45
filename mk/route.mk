# Routing, fill and GDS

.PHONY: route eco finish gds
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/7_eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

# Detailed routing takes 8 threads, the other stages 4
ROUTE_THREADS ?= 8
$(PNR_DIR)/6_route.odb: export ROUTE_THREADS := $(ROUTE_THREADS)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/5_cts.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_route,$$(PNR_COMMON) $$(PNR_SDC) flow/route.tcl flow/route_repair.tcl flow/bus_fence.tcl mk/route.mk)
	$(call pnr_stage,route,flow/route.tcl)
	@grep -E '^(route:|worst slack|tns)' $(PNR_DIR)/route.log

# Fix the last timing misses on the routed database
$(PNR_DIR)/7_eco.odb: export ROUTE_THREADS := $(ROUTE_THREADS)

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/6_route.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_eco,$$(PNR_COMMON) $$(PNR_SDC) flow/eco.tcl flow/route_repair.tcl)
	$(call pnr_stage,eco,flow/eco.tcl)
	@grep '^eco:' $(PNR_DIR)/eco.log

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v &: $(PNR_DIR)/7_eco.odb \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_finish,$$(PNR_COMMON) $$(PNR_SDC) flow/finish.tcl)
	$(call pnr_stage,finish,flow/finish.tcl)
	@grep '^finish:' $(PNR_DIR)/finish.log

# Stream the DEF with the cell layouts of the Vt flavours in use. The macros
# have no layout in the kit, so their cells stay empty.
GDS_VT_TAGS = $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk))
GDS_TECH = $(PNR_PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PNR_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(GDS_VT_TAGS),$(PNR_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram_256x64 fakeregfile_128x64,$(PNR_PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(GDS_VT_TAGS),$(PNR_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def \
		$$(call content_stamp,$$(notdir $$(PNR_DIR))_gds,flow/stream_gds.py mk/route.mk $$(GDS_TECH) $$(GDS_LEFS) $$(GDS_CELLS))
	@echo "gds: streaming $< with KLayout, log in $(PNR_DIR)/gds.log"
	@if $(PYTHON_EXE) flow/stream_gds.py --tech $(GDS_TECH) --def $< --top dsch \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ > $(PNR_DIR)/gds.log 2>&1; then \
		grep '^stream_gds:' $(PNR_DIR)/gds.log; \
	else \
		tail -20 $(PNR_DIR)/gds.log; rm -f $@; echo "gds: FAILED, see $(PNR_DIR)/gds.log"; exit 1; \
	fi

# Show the GDS step failing when a cell layout is missing, here the GDS of
# every Vt flavour but the first
.PHONY: test-stream-gds
test-stream-gds: $(PNR_DIR)/final.def
	@echo "test-stream-gds: streaming without $(wordlist 2,99,$(GDS_CELLS))"
	@if $(PYTHON_EXE) flow/stream_gds.py --tech $(GDS_TECH) --def $< --top dsch \
		--lef $(GDS_LEFS) --gds $(firstword $(GDS_CELLS)) --allow-empty 'fake.*' \
		--out $(PNR_DIR)/test-stream-gds.gds > $(PNR_DIR)/test-stream-gds.log 2>&1; then \
		rm -f $(PNR_DIR)/test-stream-gds.gds; echo "test-stream-gds: FAIL, a GDS was written"; exit 1; \
	fi
	@grep -q "has no layout" $(PNR_DIR)/test-stream-gds.log || \
		{ tail -5 $(PNR_DIR)/test-stream-gds.log; echo "test-stream-gds: FAIL, stopped for another reason"; exit 1; }
	@grep -m1 "has no layout" $(PNR_DIR)/test-stream-gds.log
	@echo "test-stream-gds: PASS, the missing cell layouts stopped the step"
