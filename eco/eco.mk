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
