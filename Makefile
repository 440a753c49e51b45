# Cochineal-DSCH build

.PHONY: all
all: signoff

# Stages in flow order, since later files use the variables of earlier ones
include mk/setup.mk mk/synth.mk mk/pnr.mk
include $(filter-out mk/setup.mk mk/synth.mk mk/pnr.mk,$(sort $(wildcard mk/*.mk)))
