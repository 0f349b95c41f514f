# Boehmite-RAU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
LEVELS := rau_lane rau_seq rau
STAGES := floorplan place cts route postroute finish

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow installation)
endif
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Tool versions, stamped with every result
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

.PHONY: all synth place ci ci-flow model signoff clean FORCE
all: $(addprefix finish-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
ci-flow: place-rau_lane

FORCE:

# RTL of each level
# A partition reads its own files and the shared ones (wrappers and the
# like). The top reads everything, with the partitions as black boxes.
SHARED_RTL := $(filter-out rtl/rau.v rtl/rau_top% rtl/rau_seq% rtl/rau_lane%,$(sort $(wildcard rtl/*.v)))
SYNTH_FILES_rau_lane := $(sort $(wildcard rtl/rau_lane*.v)) $(SHARED_RTL)
SYNTH_FILES_rau_seq := $(sort $(wildcard rtl/rau_seq*.v)) $(SHARED_RTL)
SYNTH_FILES_rau := $(sort $(wildcard rtl/*.v))
SYNTH_BLACKBOXES_rau := rau_seq rau_lane

# The sequencer's slot rows stay separate modules through synthesis, so
# that its reader keeps the hierarchy.
SYNTH_SLANG_ARGS_rau_seq := --keep-hierarchy

# Libraries that synthesis reads
SYNTH_LIBS := $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_[LR]VT_SS_nldm_2*))) \
  $(addprefix $(PLATFORM)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_128x64.lib) \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Synthesis
define synth_rules
build/$(1)/synth/$(1).stamp: $$(SYNTH_FILES_$(1)) flow/synth.tcl $$(SYNTH_LIBS) FORCE
	@scripts/stamp.sh $$@ "yosys=$$(YOSYS_VERSION)" "blackboxes=$$(SYNTH_BLACKBOXES_$(1))" "slang=$$(SYNTH_SLANG_ARGS_$(1))" -- $$(filter-out FORCE,$$^)

build/$(1)/synth/$(1).v: build/$(1)/synth/$(1).stamp
	@echo "synth-$(1): log in build/$(1)/synth/synth.log"
	@FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) SYNTH_FILES="$$(SYNTH_FILES_$(1))" \
	  SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" SYNTH_SLANG_ARGS="$$(SYNTH_SLANG_ARGS_$(1))" \
	  yosys -q -l build/$(1)/synth/synth.log -c flow/synth.tcl

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Inputs of the back-end stages
# flow/pnr.mk may list the files that each stage reads as
# PNR_INPUTS_<level>_<stage>, and the files that it writes beside its
# database as PNR_OUTPUTS_<level>_<stage>. Without a list, a stage depends on
# every script of the flow library and of its level.
-include flow/pnr.mk
stage_threads = $(or $(THREADS_$(1)_$(2)),$(THREADS))
stage_inputs = $(or $(PNR_INPUTS_$(1)_$(2)),$(sort $(wildcard flow/lib/*.tcl flow/$(1)/*.tcl)))
SDC_rau_lane := constraints/clock.sdc constraints/rau_lane.sdc /opt/signoff/sdc.tcl
SDC_rau_seq := constraints/clock.sdc constraints/rau_seq.sdc /opt/signoff/sdc.tcl
SDC_rau := constraints/clock.sdc constraints/rau.sdc /opt/signoff/sdc.tcl

# Back-end stages
# Each stage runs from the project's root and reads the previous stage's
# database (floorplan reads the netlist).
define stage_rules
build/$(1)/$(2).stamp: $(call stage_inputs,$(1),$(2)) $$(SDC_$(1)) $(3) FORCE
	@scripts/stamp.sh $$@ "openroad=$$(OPENROAD_VERSION)" "threads=$$(call stage_threads,$(1),$(2))" -- $$(filter-out FORCE,$$^)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@echo "$(2)-$(1): log in build/$(1)/$(2).log"
	@FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) THREADS=$$(call stage_threads,$(1),$(2)) \
	  openroad -no_init -exit -threads $$(call stage_threads,$(1),$(2)) flow/$(1)/$(2).tcl >build/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2).log; exit 1; }
	@test -f $$@ || { echo "$(2)-$(1): flow/$(1)/$(2).tcl wrote no $$@"; exit 1; }

$$(PNR_OUTPUTS_$(1)_$(2)): build/$(1)/$(2).odb
	@test -f $$@ || { echo "$(2)-$(1): no $$@"; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_postroute := route
PREVIOUS_finish := route
previous_stage = $(or $(PREVIOUS_$(1)_$(2)),$(PREVIOUS_$(2)))
previous = $(if $(call previous_stage,$(1),$(2)),build/$(1)/$(call previous_stage,$(1),$(2)).odb,build/$(1)/synth/$(1).v)
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage),$(call previous,$(level),$(stage))))))

# Post-route repair and finish of the routed top on the partitions' current
# views, with build/rau/route.odb held as it stands
.PHONY: eco-rau
eco-rau:
	@test -f build/rau/route.odb || { echo "eco-rau: no build/rau/route.odb"; exit 1; }
	$(MAKE) finish-rau -o build/rau/route.odb

# Protocol models
# Checks that CI runs on every landing
ci:
	bash scripts/ci.sh

model:
	bash model/murphi/run.sh

# Sign-off of every level, partitions first, then the project's own checks,
# then the ECO's lane and top with their checks
# Every level is run even when one fails, and what failed is listed at the end.
signoff: all
	THREADS=$(THREADS) bash scripts/signoff.sh

# Checks that sign-off does not make
include scripts/checks.mk

# Hand-off sets of the finished levels
include scripts/handoff.mk

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# Saturating fetch-add ECO on the frozen design
include eco/eco.mk
