# Back-end inputs and outputs of each partition stage

# Scripts that every stage reads
PNR_COMMON := flow/lib/setup.tcl flow/lib/reports.tcl flow/lib/clock.tcl flow/lib/checks.tcl

# Scripts of each stage, beside its level's own
PNR_STAGE_floorplan := flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl
PNR_STAGE_place := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/nets.tcl flow/lib/spares.tcl
PNR_STAGE_cts :=
PNR_STAGE_route := flow/lib/route.tcl
PNR_STAGE_postroute := flow/lib/route.tcl flow/lib/eco.tcl flow/lib/spef.tcl
PNR_STAGE_finish := flow/lib/route.tcl flow/lib/finish.tcl flow/lib/timing_view.tcl flow/lib/supply_drop.tcl

define pnr_lists
PNR_INPUTS_$(1)_$(2) := $(PNR_COMMON) $(PNR_STAGE_$(2)) flow/$(1)/$(2).tcl
endef
$(foreach level,rau_lane rau_seq,$(foreach stage,floorplan place cts route postroute finish,$(eval $(call pnr_lists,$(level),$(stage)))))
# The sequencer's route and post-route stages mend hold with the top's branch cells
PNR_INPUTS_rau_seq_route += flow/rau/hold.tcl
PNR_INPUTS_rau_seq_postroute += flow/rau/hold.tcl flow/rau_seq/postroute_route.tcl

# Thread counts fixed for a stage
# A result repeats exactly only at one thread count. The sequencer's
# detailed route takes about twice the lane's time per thread.
THREADS_rau_seq_route := 8
# Its post-route repair routes the changed nets over the whole design.
THREADS_rau_seq_postroute := 8
# The top's detailed route took 132 minutes on four threads (runs T15).
THREADS_rau_route := 8

# Levels whose finish starts from the post-route repair
PREVIOUS_rau_lane_finish := postroute
PREVIOUS_rau_seq_finish := postroute
PREVIOUS_rau_finish := postroute

# Results of the last stage, besides its database
define pnr_outputs
PNR_OUTPUTS_$(1)_finish := $(addprefix build/$(1)/,final.odb final.def final.v final.gds $(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib)
endef
$(foreach level,rau_lane rau_seq,$(eval $(call pnr_outputs,$(level))))

# Scripts of each top stage
PNR_TOP_floorplan := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/rau/floorplan.tcl
PNR_TOP_place := flow/lib/scan.tcl flow/lib/nets.tcl flow/rau/crossings.tcl flow/rau/place.tcl
PNR_TOP_cts := flow/rau/crossings.tcl flow/rau/hold.tcl flow/rau/cts.tcl
PNR_TOP_route := flow/lib/route.tcl flow/rau/crossings.tcl flow/rau/hold.tcl flow/rau/route.tcl
PNR_TOP_postroute := flow/lib/route.tcl flow/lib/eco.tcl flow/lib/spef.tcl flow/rau/spef.tcl flow/rau/postroute.tcl
PNR_TOP_finish := flow/lib/route.tcl flow/lib/finish.tcl flow/lib/timing_view.tcl flow/lib/supply_drop.tcl \
  flow/rau/supply_drop.tcl flow/rau/finish.tcl
$(foreach stage,floorplan place cts route postroute finish,$(eval PNR_INPUTS_rau_$(stage) := $(PNR_COMMON) flow/rau/views.tcl $(PNR_TOP_$(stage))))

# Partition views that the top reads
# With PARTITION_STAGE=finish, the default, each partition is built through
# its finish stage first and the top reads the views that it writes. With
# an earlier stage the partitions are not built: the top reads a
# partition's finish views where they exist, and otherwise abstracts that
# flow/rau/abstracts.tcl writes from the partition's database of that
# stage. Their content is hashed in the recipe, so that make never rebuilds
# a partition for them. The post-route repair and the finish depend on the
# views too, and the finish on a partition's layout, so that with the route
# database held (make eco-rau) new views rerun only those two stages. The
# finish needs the dependency of its own, because new views can leave the
# post-route database unchanged to the byte (run T11).
PARTITION_STAGE ?= finish
TOP_ABSTRACT_INPUTS := flow/rau/abstracts.tcl flow/lib/setup.tcl flow/lib/clock.tcl
define partition_views
ifeq ($(PARTITION_STAGE),finish)
PNR_INPUTS_rau_floorplan += $(addprefix build/$(1)/,$(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib)
PNR_INPUTS_rau_postroute += $(addprefix build/$(1)/,$(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib)
PNR_INPUTS_rau_finish += $(addprefix build/$(1)/,$(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib final.gds)
else ifneq ($(wildcard build/$(1)/$(1).lef),)
PNR_INPUTS_rau_floorplan += build/rau/views/$(1).stamp
PNR_INPUTS_rau_postroute += build/rau/views/$(1).stamp
PNR_INPUTS_rau_finish += build/rau/views/$(1).stamp $(wildcard build/$(1)/final.gds)
build/rau/views/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ -- $(addprefix build/$(1)/,$(1).lef $(1)_SS.lib $(1)_FF.lib $(1)_TT.lib)
else
PNR_INPUTS_rau_floorplan += build/rau/abstracts/$(1).lef
PNR_INPUTS_rau_postroute += $(addprefix build/rau/abstracts/$(1),.lef _SS.lib _FF.lib _TT.lib)
PNR_INPUTS_rau_finish += $(addprefix build/rau/abstracts/$(1),.lef _SS.lib _FF.lib _TT.lib)
$(addprefix build/rau/abstracts/$(1),_SS.lib _FF.lib _TT.lib): build/rau/abstracts/$(1).lef
	@test -f $$@ || { echo "abstracts-$(1): no $$@"; exit 1; }

build/rau/abstracts/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ "openroad=$$(OPENROAD_VERSION)" -- build/$(1)/$(PARTITION_STAGE).odb \
	  constraints/$(1).sdc $(TOP_ABSTRACT_INPUTS)

build/rau/abstracts/$(1).lef: build/rau/abstracts/$(1).stamp
	@echo "abstracts-$(1): log in build/rau/abstracts/$(1).log from build/$(1)/$(PARTITION_STAGE).odb"
	@PARTITION=$(1) PARTITION_DB=build/$(1)/$(PARTITION_STAGE).odb FLOW_BUILD=build/rau THREADS=$$(THREADS) \
	  openroad -no_init -exit -threads $$(THREADS) flow/rau/abstracts.tcl >build/rau/abstracts/$(1).log 2>&1 \
	  || { tail -n 30 build/rau/abstracts/$(1).log; exit 1; }
	@for corner in SS FF TT; do test -f build/rau/abstracts/$(1)_$$$$corner.lib \
	  || { echo "abstracts-$(1): no $(1)_$$$$corner.lib"; exit 1; }; done
endif
endef
$(foreach partition,rau_seq rau_lane,$(eval $(call partition_views,$(partition))))
