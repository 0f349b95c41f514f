# Saturating fetch-add ECO
#
# The frozen RTL stays in rtl/. The ECO's RTL is rtl/ with eco/rtl.patch
# applied, in build/eco/rtl/, and every ECO step reads that copy.

ECO_RTL_PATCH := eco/rtl.patch
ECO_RTL_SOURCES := $(sort $(wildcard rtl/*.v))
ECO_RTL := $(addprefix build/eco/,$(ECO_RTL_SOURCES))

# Patched copy of the RTL
build/eco/rtl.stamp: $(ECO_RTL_SOURCES) $(ECO_RTL_PATCH) FORCE
	@scripts/stamp.sh $@ -- $(filter-out FORCE,$^)

$(ECO_RTL) &: build/eco/rtl.stamp
	@echo "eco-rtl: build/eco/rtl from $(ECO_RTL_PATCH)"
	@rm -rf build/eco/rtl
	@mkdir -p build/eco/rtl
	@cp $(ECO_RTL_SOURCES) build/eco/rtl/
	@patch -s -p1 -d build/eco --fuzz=0 --no-backup-if-mismatch <$(ECO_RTL_PATCH)

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)

# Patched copy of the testbench
# The files are those that the patch names, copied with their folders so that
# it applies with -p1 in build/eco as the RTL patch does.
ECO_TB_PATCH := eco/tb.patch
ECO_TB_SOURCES := $(sort $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(ECO_TB_PATCH))))
ECO_TB := $(addprefix build/eco/,$(ECO_TB_SOURCES))

build/eco/tb.stamp: $(ECO_TB_SOURCES) $(ECO_TB_PATCH) FORCE
	@scripts/stamp.sh $@ -- $(filter-out FORCE,$^)

$(ECO_TB) &: build/eco/tb.stamp
	@echo "eco-tb: $(ECO_TB) from $(ECO_TB_PATCH)"
	@rm -f $(ECO_TB)
	@cp --parents $(ECO_TB_SOURCES) build/eco/
	@patch -s -p1 -d build/eco --fuzz=0 --no-backup-if-mismatch <$(ECO_TB_PATCH)

.PHONY: eco-tb
eco-tb: $(ECO_TB)

# Synthesis of the patched lane
# The netlist is the reference of the ECO's equivalence check and the
# source of the logic that the spares take.
ECO_SYNTH_FILES_rau_lane := $(addprefix build/eco/,$(SYNTH_FILES_rau_lane))

build/rau_lane_eco/synth/rau_lane.stamp: $(ECO_SYNTH_FILES_rau_lane) flow/synth.tcl $(SYNTH_LIBS) FORCE
	@scripts/stamp.sh $@ "yosys=$(YOSYS_VERSION)" -- $(filter-out FORCE,$^)

build/rau_lane_eco/synth/rau_lane.v: build/rau_lane_eco/synth/rau_lane.stamp
	@echo "eco-synth-rau_lane: log in build/rau_lane_eco/synth/synth.log"
	@FLOW_LEVEL=rau_lane FLOW_BUILD=build/rau_lane_eco SYNTH_FILES="$(ECO_SYNTH_FILES_rau_lane)" \
	  yosys -q -l build/rau_lane_eco/synth/synth.log -c flow/synth.tcl

.PHONY: eco-synth-rau_lane
eco-synth-rau_lane: build/rau_lane_eco/synth/rau_lane.v

# ECO stage of the lane on its signed-off database
# The stage rewires spare gates and routes the changed nets again, and
# writes the finished lane's layout, netlist, parasitics and views.
ECO_START_rau_lane := build/rau_lane/final.odb
ECO_VT_SWAPS ?= 0
ECO_INPUTS_rau_lane := flow/eco/rau_lane.tcl $(PNR_COMMON) flow/lib/route.tcl flow/lib/eco.tcl flow/lib/spef.tcl \
  flow/lib/finish.tcl flow/lib/timing_view.tcl flow/lib/supply_drop.tcl
ECO_OUTPUTS_rau_lane := $(addprefix build/rau_lane_eco/,final.odb final.def final.v final.gds rau_lane.lef rau_lane.spef \
  rau_lane_SS.lib rau_lane_FF.lib rau_lane_TT.lib reports/place/scan_chains.txt)

build/rau_lane_eco/eco.stamp: $(ECO_INPUTS_rau_lane) $(SDC_rau_lane) $(ECO_START_rau_lane) FORCE
	@scripts/stamp.sh $@ "openroad=$(OPENROAD_VERSION)" "threads=$(THREADS)" "swaps=$(ECO_VT_SWAPS)" -- $(filter-out FORCE,$^)

build/rau_lane_eco/eco.odb: build/rau_lane_eco/eco.stamp
	@echo "eco-rau_lane: log in build/rau_lane_eco/eco.log"
	@mkdir -p build/rau_lane_eco/reports/place
	@cp build/rau_lane/reports/place/scan_chains.txt build/rau_lane_eco/reports/place/
	@FLOW_LEVEL=rau_lane FLOW_BUILD=build/rau_lane_eco ECO_START=$(ECO_START_rau_lane) ECO_VT_SWAPS=$(ECO_VT_SWAPS) \
	  THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS) flow/eco/rau_lane.tcl >build/rau_lane_eco/eco.log 2>&1 \
	  || { tail -n 30 build/rau_lane_eco/eco.log; exit 1; }
	@test -f $@ || { echo "eco-rau_lane: flow/eco/rau_lane.tcl wrote no $@"; exit 1; }

$(ECO_OUTPUTS_rau_lane): build/rau_lane_eco/eco.odb
	@test -f $@ || { echo "eco-rau_lane: no $@"; exit 1; }

.PHONY: eco-rau_lane
eco-rau_lane: $(ECO_OUTPUTS_rau_lane) build/rau_lane_eco/synth/rau_lane.v $(ECO_TB)

# A tree of links in which the ECO's builds stand in for the frozen ones
# The top's stages and the project's own checks read build/rau_lane and
# build/rau by those names. Run from build/eco/root, they take the ECO
# lane and write the ECO top, with their scripts unchanged.
ECO_ROOT := build/eco/root
ECO_ROOT_LINKS := Makefile flow constraints scripts rtl tb sim tests eco

$(ECO_ROOT)/.links:
	@mkdir -p $(ECO_ROOT)/build build/rau_eco build/rau_lane_eco
	@for name in $(ECO_ROOT_LINKS); do ln -sfn $(CURDIR)/$$name $(ECO_ROOT)/$$name; done
	@ln -sfn $(CURDIR)/build/liberty $(ECO_ROOT)/build/liberty
	@ln -sfn $(CURDIR)/build/rau_lane_eco $(ECO_ROOT)/build/rau_lane
	@ln -sfn $(CURDIR)/build/rau_seq $(ECO_ROOT)/build/rau_seq
	@ln -sfn $(CURDIR)/build/rau_eco $(ECO_ROOT)/build/rau
	@touch $@

# Top on the ECO lane, from its routed database
# Post-route repair and finish run again on the lane's new views and
# layout. The floorplan, placement, tree and routing stay those of
# build/rau/route.odb, which is copied as it stands and never rebuilt from
# here.
ECO_TOP_VIEWS := $(addprefix build/rau_lane_eco/,rau_lane.lef rau_lane_SS.lib rau_lane_FF.lib rau_lane_TT.lib final.gds)
ECO_TOP_INPUTS_postroute := $(filter-out build/rau_lane/%,$(PNR_INPUTS_rau_postroute)) $(ECO_TOP_VIEWS)
ECO_TOP_INPUTS_finish := $(filter-out build/rau_lane/%,$(PNR_INPUTS_rau_finish)) $(ECO_TOP_VIEWS)

build/rau_eco/route.stamp: FORCE | $(ECO_ROOT)/.links
	@scripts/stamp.sh $@ -- build/rau/route.odb

build/rau_eco/route.odb: build/rau_eco/route.stamp
	@echo "eco-rau_top: routed top copied from build/rau"
	@cp build/rau/route.odb build/rau/route.sdc build/rau_eco/

# The scan chains are stitched at placement and the bumps drawn at the
# floorplan, both of which the ECO keeps, so the top's chain list and bump
# list are the ECO top's too; the scan check and the hand-off read them
# from the ECO top's build
ECO_TOP_KEPT := reports/place/scan_chains.txt reports/floorplan/bumps.txt
$(addprefix build/rau_eco/,$(ECO_TOP_KEPT)): build/rau_eco/%: build/rau_eco/route.odb
	@mkdir -p $(@D)
	@cmp -s build/rau/$* $@ || cp build/rau/$* $@

define eco_top_rules
build/rau_eco/$(1).stamp: $$(ECO_TOP_INPUTS_$(1)) $$(SDC_rau) build/rau_eco/$(2).odb FORCE
	@scripts/stamp.sh $$@ "openroad=$$(OPENROAD_VERSION)" "threads=$$(call stage_threads,rau,$(1))" -- $$(filter-out FORCE,$$^)

build/rau_eco/$(1).odb: build/rau_eco/$(1).stamp | $(ECO_ROOT)/.links
	@echo "eco-rau_top $(1): log in build/rau_eco/$(1).log"
	@cd $(ECO_ROOT) && FLOW_LEVEL=rau FLOW_BUILD=build/rau THREADS=$$(call stage_threads,rau,$(1)) \
	  openroad -no_init -exit -threads $$(call stage_threads,rau,$(1)) flow/rau/$(1).tcl >$(CURDIR)/build/rau_eco/$(1).log 2>&1 \
	  || { tail -n 30 $(CURDIR)/build/rau_eco/$(1).log; exit 1; }
	@test -f $$@ || { echo "eco-rau_top: flow/rau/$(1).tcl wrote no $$@"; exit 1; }
endef
$(eval $(call eco_top_rules,postroute,route))
$(eval $(call eco_top_rules,finish,postroute))

.PHONY: eco-rau_top
eco-rau_top: $(ECO_TB)
	@test -f build/rau/route.odb || { echo "eco-rau_top: no build/rau/route.odb"; exit 1; }
	@$(MAKE) --no-print-directory build/rau_eco/finish.odb $(addprefix build/rau_eco/,$(ECO_TOP_KEPT))

# The project's own checks on the ECO's lane and top
# Utilisation is left out, because it is a figure of the floorplan, which
# the ECO keeps.
ECO_CHECKS := check-scan-rau_lane check-scan-enable-rau_lane check-slvt-rau_lane check-clock-rau_lane \
  check-scan-rau check-scan-enable-rau check-slvt-rau check-clock-rau check-flat-timing

.PHONY: eco-checks
eco-checks: | $(ECO_ROOT)/.links
	@passed=0; failed=0; \
	for target in $(ECO_CHECKS); do \
	  echo "eco-checks: $$target"; \
	  if $(MAKE) --no-print-directory -C $(ECO_ROOT) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco-checks: FAIL $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0
