# FLOORPLAN AND TARGET CHECKS
# The placed top and the routed databases of both levels are held to the
# specification's targets by flow/check_floorplan.tcl. A routed database
# is never rebuilt here, so a missing one fails.
FLOORPLAN_THREADS ?= 2
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit -threads $(FLOORPLAN_THREADS) flow/check_floorplan.tcl
FLOORPLAN_REPORTS ?= $(BUILD)/checks
FLOORPLAN_TOP_PLACED ?= $(TOP_DIR)/3_place.odb
FLOORPLAN_TILE_ROUTED ?= $(TILE_DIR)/6_final.odb
FLOORPLAN_TOP_ROUTED ?= $(TOP_DIR)/6_final.odb
FLOORPLAN_TILE_SLICES ?= $(TILE_DIR)/slices.tsv
FLOORPLAN_LINES := '^(PASS|FAIL|NOTE|checked|Error|ERROR)'

.PHONY: check-floorplan-top check-floorplan-routed check-floorplan-top-fails

# The top stitches its chains in global placement, so they are traced on
# the placed database.
check-floorplan-top: $(FLOORPLAN_TOP_PLACED)
	@mkdir -p $(FLOORPLAN_REPORTS)
	CHECK_DB=$< CHECK_SETTINGS=flow/$(TOP)/setup.tcl CHECK_TARGETS=flow/$(TOP)/targets.tcl CHECK_CHAINS=1 \
	  $(FLOORPLAN_CHECK) 2>&1 | tee $(FLOORPLAN_REPORTS)/$(TOP)_placed.txt | grep -E $(FLOORPLAN_LINES)

# Arguments: level, database, more environment.
define floorplan_routed
	if [ ! -f $(2) ]; then \
	  echo "FAIL $(1): no routed database $(2)"; failed=1; \
	else \
	  echo "== $(1) $(2)"; \
	  CHECK_STAGE=routed CHECK_DB=$(2) CHECK_SETTINGS=flow/$(1)/setup.tcl CHECK_TARGETS=flow/$(1)/targets.tcl $(3) \
	    $(FLOORPLAN_CHECK) > $(FLOORPLAN_REPORTS)/$(1)_routed.txt 2>&1 || failed=1; \
	  grep -E $(FLOORPLAN_LINES) $(FLOORPLAN_REPORTS)/$(1)_routed.txt || failed=1; \
	fi
endef

# Both levels are checked before the target fails, so that one report
# shows every miss.
check-floorplan-routed:
	@mkdir -p $(FLOORPLAN_REPORTS)
	@failed=0; \
	$(call floorplan_routed,$(TILE),$(FLOORPLAN_TILE_ROUTED),CHECK_SLICES=$(FLOORPLAN_TILE_SLICES)); \
	$(call floorplan_routed,$(TOP),$(FLOORPLAN_TOP_ROUTED)); \
	exit $$failed

# The check must reject a copy of the top's settings with 14 um channels,
# and targets that swap the pixel and result edges.
check-floorplan-top-fails: $(FLOORPLAN_TOP_PLACED)
	@mkdir -p $(FLOORPLAN_REPORTS)
	@if CHECK_DB=$< CHECK_SETTINGS=tests/cases/pkx_top_setup_wide_channel.tcl CHECK_TARGETS=flow/$(TOP)/targets.tcl \
	  CHECK_CHAINS=1 $(FLOORPLAN_CHECK) > $(FLOORPLAN_REPORTS)/$(TOP)_wide_channel.txt 2>&1; then \
	  echo "check_floorplan passed settings with 14 um channels"; exit 1; fi
	@grep -q '^FAIL setting tile_channel: flow 14.0 um' $(FLOORPLAN_REPORTS)/$(TOP)_wide_channel.txt \
	  || { echo "check_floorplan failed, but not on the channel width"; cat $(FLOORPLAN_REPORTS)/$(TOP)_wide_channel.txt; exit 1; }
	@echo "check_floorplan rejects 14 um channels as expected"
	@if CHECK_DB=$< CHECK_SETTINGS=flow/$(TOP)/setup.tcl CHECK_TARGETS=tests/cases/pkx_top_targets_swapped_pins.tcl \
	  CHECK_CHAINS=1 $(FLOORPLAN_CHECK) > $(FLOORPLAN_REPORTS)/$(TOP)_swapped_pins.txt 2>&1; then \
	  echo "check_floorplan passed targets with the pixel and result edges swapped"; exit 1; fi
	@grep -Eq '^FAIL pin sides: .*(pix|m_axis)_.* on (east|west)' $(FLOORPLAN_REPORTS)/$(TOP)_swapped_pins.txt \
	  || { echo "check_floorplan failed, but not on the pin sides"; cat $(FLOORPLAN_REPORTS)/$(TOP)_swapped_pins.txt; exit 1; }
	@echo "check_floorplan rejects swapped pin sides as expected"
