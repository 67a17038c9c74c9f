# Cilacapa-GBA build. Results go to $(BUILD); each stage is redone when the
# content of its inputs changes, not their dates (see the digest rule).

BUILD ?= build
THREADS ?= 4
LEVELS := gba_slice gba_cluster

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help
all: help

help:
	@echo "make bench | ci | synth-LEVEL | place-LEVEL | signoff"

# digest of a stage's inputs; its date moves only when the content changes
# usage: $(call digest,NAME,FILES) as a prerequisite
define digest
$(shell mkdir -p $(BUILD)/digest && sha256sum $(2) 2>/dev/null | sha256sum > $(BUILD)/digest/$(1).new && \
  (cmp -s $(BUILD)/digest/$(1).new $(BUILD)/digest/$(1) || mv $(BUILD)/digest/$(1).new $(BUILD)/digest/$(1)); \
  rm -f $(BUILD)/digest/$(1).new; echo $(BUILD)/digest/$(1))
endef

RTL_SLICE = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/gba_slice.json'))['files']))")
RTL_CLUSTER = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/gba_cluster.json'))['files']))")

-include tools/sim.mk
-include tools/synth.mk
-include tools/pnr.mk
-include flow/slice.mk
-include flow/cluster.mk
