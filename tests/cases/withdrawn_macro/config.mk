# Withdrawn macro case

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = withdrawn_macro
export PLATFORM = asap7
export CORNER = WC

export VERILOG_FILES = $(CASE_DIR)/withdrawn_macro.v
export SDC_FILE = $(CASE_DIR)/withdrawn_macro.sdc

# name the macro's views as a design of the old release did
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
