# Platform setup

# content_stamp NAME, FILES: build/stamps/NAME.sha256 is rewritten only when
# the content of FILES changes, so a rule that depends on it reruns on content
# and never on dates.
# Each make writes its own temporary file, so that makes started side by side
# (the CI lanes) never read each other's half-written stamp, and the rename
# that replaces a stamp is atomic.
content_stamp = $(shell mkdir -p "$$(readlink -f build)/stamps" && \
	new=build/stamps/$(1).new.$$$$; \
	{ for file in $(2); do printf '%s ' "$$file"; sha256sum < "$$file" || echo missing; done; } > $$new 2>&1; \
	cmp -s $$new build/stamps/$(1).sha256 || mv $$new build/stamps/$(1).sha256; \
	rm -f $$new; echo build/stamps/$(1).sha256)

PLATFORM_SOURCE = $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY = $(CURDIR)/build/platform/asap7
PLATFORM_INPUTS = $(sort $(shell find -L $(PLATFORM_SOURCE) -type f)) flow/setup_platform.sh mk/setup.mk
PLATFORM_STAMP := $(call content_stamp,platform,$(PLATFORM_INPUTS))

.PHONY: setup test-withdrawn-macro
setup: build/platform/asap7.done

build/platform/asap7.done: $(PLATFORM_STAMP)
	flow/setup_platform.sh $(PLATFORM_SOURCE) $(PLATFORM_COPY)
	cp $< $@

# Withdrawn macro test
# A design that names the views of fakeram_256x128 must fail to synthesize
# against the platform copy. Pass WITHDRAWN_PLATFORM=$(FLOW_HOME)/platforms/asap7
# to see the test fail on the installed kit, which still has the macro.
WITHDRAWN_PLATFORM = $(PLATFORM_COPY)
WITHDRAWN_WORK = $(CURDIR)/build/h_synth/withdrawn

test-withdrawn-macro: $(if $(filter $(PLATFORM_COPY),$(WITHDRAWN_PLATFORM)),setup)
	@echo "test-withdrawn-macro: synthesizing tests/cases/withdrawn_macro against $(WITHDRAWN_PLATFORM)"
	rm -rf $(WITHDRAWN_WORK)
	mkdir -p $(WITHDRAWN_WORK)
	if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/tests/cases/withdrawn_macro/config.mk \
		PLATFORM_DIR=$(WITHDRAWN_PLATFORM) WORK_HOME=$(WITHDRAWN_WORK) NUM_CORES=4 \
		synth > $(WITHDRAWN_WORK)/synth.log 2>&1; then \
		echo "test-withdrawn-macro: FAIL, the design with fakeram_256x128 synthesized"; \
		exit 1; \
	fi
	@if ! grep -q "fakeram_256x128" $(WITHDRAWN_WORK)/synth.log; then \
		echo "test-withdrawn-macro: FAIL, synthesis stopped for another reason:"; \
		tail -5 $(WITHDRAWN_WORK)/synth.log; \
		exit 1; \
	fi
	@grep -m1 "fakeram_256x128" $(WITHDRAWN_WORK)/synth.log
	@echo "test-withdrawn-macro: PASS, the reference to fakeram_256x128 stopped the build"
