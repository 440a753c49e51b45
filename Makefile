# Cochineal-DSCH build

.PHONY: all
all: signoff

include mk/*.mk
