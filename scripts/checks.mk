# Project checks beside sign-off
#
# Each check reads the results of the flow under build/ and fails when one
# of them is missing. `make checks` runs every check and counts the misses,
# and `make checks-bad` shows each check failing on a bad input.

CHECK_PARTITIONS := rau_lane rau_seq
CHECK_LEVELS := $(CHECK_PARTITIONS) rau

# Scan shift simulation, scan enable timing, SLVT share and clock tree of
# every level
define check_level_rules
.PHONY: check-scan-$(1) check-scan-enable-$(1) check-slvt-$(1) check-clock-$(1)
check-scan-$(1):
	python3 scripts/scan_shift.py $(1)
check-scan-enable-$(1):
	bash scripts/check_scan_enable.sh $(1)
check-slvt-$(1):
	python3 scripts/check_slvt.py $(1)
check-clock-$(1):
	bash scripts/check_clock.sh $(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_rules,$(level))))

# Utilisation of each partition
define check_partition_rules
.PHONY: check-utilisation-$(1)
check-utilisation-$(1):
	python3 scripts/check_utilisation.py $(1)
endef
$(foreach level,$(CHECK_PARTITIONS),$(eval $(call check_partition_rules,$(level))))

# Channels and flat timing of the top
.PHONY: check-channels check-flat-timing
check-channels:
	python3 scripts/check_channels.py
check-flat-timing:
	bash scripts/flat_timing.sh rau

CHECKS := $(addprefix check-scan-,$(CHECK_LEVELS)) \
  $(addprefix check-scan-enable-,$(CHECK_LEVELS)) \
  $(addprefix check-slvt-,$(CHECK_LEVELS)) \
  $(addprefix check-utilisation-,$(CHECK_PARTITIONS)) \
  $(addprefix check-clock-,$(CHECK_LEVELS)) \
  check-channels check-flat-timing

# Bad inputs, each of which its check must fail on
CHECKS_BAD := check-scan-bad check-scan-enable-bad check-slvt-bad check-utilisation-bad check-clock-bad \
  check-channels-bad check-flat-timing-bad
.PHONY: $(CHECKS_BAD)
check-scan-bad:
	bash scripts/scan_shift_bad.sh rau_lane
check-scan-enable-bad:
	bash scripts/check_scan_enable_bad.sh rau_lane
check-slvt-bad:
	bash scripts/check_slvt_bad.sh rau_lane
check-utilisation-bad:
	bash scripts/check_utilisation_bad.sh rau_lane
check-clock-bad:
	bash scripts/check_clock_bad.sh
check-channels-bad:
	bash scripts/check_channels_bad.sh
check-flat-timing-bad:
	bash scripts/flat_timing_bad.sh

# Hold cell audit of the top's tree stage on a planted delay cell
.PHONY: hold-probe-rau
hold-probe-rau:
	FLOW_LEVEL=rau FLOW_BUILD=build/rau THREADS=$(THREADS) \
	  openroad -no_init -exit -threads $(THREADS) scripts/hold_probe.tcl

# Every check, and every bad input, going on past a miss
.PHONY: checks checks-bad
checks checks-bad:
	@passed=0; failed=0; \
	for target in $(if $(filter checks,$@),$(CHECKS),$(CHECKS_BAD)); do \
	  echo "$@: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: FAIL $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0
