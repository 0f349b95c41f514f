# Hand-off sets
#
# `make handoff-NAME` writes build/handoff/NAME from the final database of a
# level. NAME is a level or a variant of one, such as an ECO, and
# HANDOFF_LEVEL_NAME and HANDOFF_FROM_NAME give its design and its build
# folder. The targets read the flow's results and never build them, so
# that a hand-off can't start a stage again. scripts/handoff.sh fails on a
# missing input and lists stale stamps in the set's manifest.

HANDOFF_LEVEL_rau_lane_eco := rau_lane
HANDOFF_LEVEL_rau_eco := rau

# Build folders of the ECO
# Their default names stand until the ECO stage's own folders are known.
HANDOFF_FROM_rau_lane_eco ?= build/rau_lane_eco
HANDOFF_FROM_rau_eco ?= build/rau_eco

# Partitions that the top's flat timing reads
HANDOFF_PARTITIONS_rau ?= rau_seq=build/rau_seq rau_lane=build/rau_lane
HANDOFF_PARTITIONS_rau_eco ?= rau_seq=build/rau_seq rau_lane=$(HANDOFF_FROM_rau_lane_eco)

.PHONY: handoff
handoff: handoff-rau_lane handoff-rau_seq handoff-rau

handoff-%: FORCE
	@HANDOFF_PARTITIONS="$(HANDOFF_PARTITIONS_$*)" THREADS=$(THREADS) \
	  bash scripts/handoff.sh $* $(or $(HANDOFF_LEVEL_$*),$*) $(or $(HANDOFF_FROM_$*),build/$*)
