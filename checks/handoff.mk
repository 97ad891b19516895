# HAND-OFF VIEWS
# Both levels' views for chip integration, from the routed databases that
# make signoff leaves. Nothing here builds a stage, so a missing database
# fails. A stamp of each level's inputs decides what is written again.
# Every session loads one corner and runs at HANDOFF_THREADS threads.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_JOBS ?= 3
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/lib/platform.tcl flow/lib/stage.tcl flow/handoff/open.tcl
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Arguments: level, session name, script, more environment.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_DIR)/$(1)
	@start=$$(date +%s); \
	BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(4) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/logs/$(2).log; echo "$(2) failed, see $(HANDOFF_WORK)/logs/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(HANDOFF_WORK)/seconds.txt
	@grep -hE '^(views|ports):' $(HANDOFF_WORK)/logs/$(2).log
endef

# Arguments: level, further inputs of its stamp, further inputs of each
# corner's models (with % for the corner), more environment of the models'
# session. The GDS and SPEF are copies. One SPEF serves every corner,
# because the kit has one set of extraction rules.
define handoff_level
$(call content_stamp,$(HANDOFF_WORK)/stamps/$(1).md5,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
  $(BUILD)/$(1)/6_final.gds constraints/$(1).sdc $(2) $(HANDOFF_SCRIPTS))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/stamps/$(1).md5
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_WORK)/stamps/$(1).md5
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.spef $$@

# Each corner's session writes the model for setup and the early one for
# hold, and the slow corner's the abstract and the netlists.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: \
  $(HANDOFF_WORK)/stamps/$(1).md5 flow/handoff/views.tcl $(3)
	$$(call handoff_session,$(1),views_$(1)_$$*,flow/handoff/views.tcl,SIGNOFF_MODE=func HANDOFF_CORNER=$$* $(4))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner)_early.lib: $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib ;
)
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_lvs.v $(HANDOFF_DIR)/$(1)/$(1)_sim.v: $(HANDOFF_DIR)/$(1)/$(1)_SS.lib ;

# The shift mode takes the functional mode's reference pins (see
# flow/handoff/constraints.tcl).
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc)): \
  $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/stamps/$(1).md5 flow/handoff/constraints.tcl
	$$(call handoff_session,$(1),sdc_$(1)_$$*,flow/handoff/constraints.tcl,\
	  SIGNOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_FUNC_SDC=$(HANDOFF_DIR)/$(1)/$(1)_func_$$(word 2,$$(subst _, ,$$*)).sdc)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_shift_$(corner).sdc: $(HANDOFF_DIR)/$(1)/$(1)_func_$(corner).sdc
)

HANDOFF_VIEWS += $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .spef .lef _lvs.v _sim.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_early.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
endef

# The tile's models are written at the transitions that the routed top
# gives its clock pins at the model's corner (flow/handoff/tile_clock.tcl).
$(HANDOFF_WORK)/$(TILE)_clock_%.tcl: $(HANDOFF_WORK)/stamps/$(TOP).md5 flow/handoff/tile_clock.tcl
	$(call handoff_session,$(TOP),clock_$(TILE)_$*,flow/handoff/tile_clock.tcl,\
	  SIGNOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_CLOCK_FILE=$@)

HANDOFF_VIEWS :=
$(eval $(call handoff_level,$(TILE),,$(HANDOFF_WORK)/$(TILE)_clock_%.tcl,HANDOFF_CLOCK_TRANSITION=$(HANDOFF_WORK)/$(TILE)_clock_$$*.tcl))
$(eval $(call handoff_level,$(TOP),$(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)))

# Every file with its size and checksum, and the databases it came from.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS)
	@{ printf 'commit\t%s%s\n' "$$(git rev-parse --short HEAD)" "$$(git diff --quiet HEAD || echo ' (with changes)')"; \
	  for level in $(TILE) $(TOP); do \
	    printf 'database\t%s\t%s\n' $(BUILD)/$$level/6_final.odb "$$(md5sum < $(BUILD)/$$level/6_final.odb | cut -d' ' -f1)"; \
	  done; \
	  printf 'file\tbytes\tmd5\n'; \
	  for view in $(sort $(HANDOFF_VIEWS)); do \
	    printf '%s\t%s\t%s\n' $${view#$(HANDOFF_DIR)/} "$$(stat -c %s $$view)" "$$(md5sum < $$view | cut -d' ' -f1)"; \
	  done; } > $@.partial
	@mv $@.partial $@

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_DIR)/manifest.tsv

handoff:
	@start=$$(date +%s); \
	rm -f $(HANDOFF_WORK)/seconds.txt; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views; \
	if [ -f $(HANDOFF_WORK)/seconds.txt ]; then sort -k2 -n -r $(HANDOFF_WORK)/seconds.txt; fi; \
	echo "handoff took $$(( $$(date +%s) - start )) s, views in $(HANDOFF_DIR) ($(HANDOFF_DIR)/manifest.tsv)"

# HAND-OFF CHECK
# The top's abstract and timing model are read back in a session of their
# own, under a wrapper with a port for every pin, and each port's worst
# setup and hold slack through the model is compared with the routed top's
# (read with the tile's views) at every corner, with zero delays outside.
# The input checks of the model are taken from the same derated paths, so
# they must agree to rounding. The tolerance covers the output arcs, which
# write_timing_model takes from the output buffer's table at a lumped load
# (1.2 ps on r26's routed top, whose databases r27 repeats).
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/check
HANDOFF_TOLERANCE_PS ?= 2.0
HANDOFF_LINES := '^(PASS|FAIL|NOTE)'

$(HANDOFF_CHECK_DIR)/$(TOP)_%_ports.tsv: $(HANDOFF_WORK)/stamps/$(TOP).md5 flow/handoff/port_timing.tcl
	$(call handoff_session,$(TOP),ports_$(TOP)_$*,flow/handoff/port_timing.tcl,\
	  SIGNOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR))

# Arguments: corner, model for setup, model for hold, report name.
handoff_model_check = HANDOFF_CORNER=$(1) HANDOFF_CHECK_BLOCK=$(TOP) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) \
  HANDOFF_CHECK_LEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).lef HANDOFF_CHECK_LIBERTY=$(2) HANDOFF_CHECK_EARLY=$(3) \
  HANDOFF_CHECK_BOUNDARY=$(HANDOFF_CHECK_DIR)/$(TOP)_$(1)_boundary.sdc \
  HANDOFF_CHECK_REFERENCE=$(HANDOFF_CHECK_DIR)/$(TOP)_$(1)_ports.tsv \
  HANDOFF_CHECK_REPORT=$(HANDOFF_CHECK_DIR)/$(4).txt HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  $(HANDOFF_OPENROAD) flow/handoff/check_model.tcl > $(HANDOFF_CHECK_DIR)/$(4).log 2>&1

.PHONY: check-handoff-top check-handoff-top-fails

# Every corner is checked before the target fails, so that one report
# shows every miss.
check-handoff-top: $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(corner)_early.lib \
  $(HANDOFF_CHECK_DIR)/$(TOP)_$(corner)_ports.tsv)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  model=$(HANDOFF_DIR)/$(TOP)/$(TOP)_$${corner}; \
	  $(call handoff_model_check,$${corner},$${model}.lib,$${model}_early.lib,model_$${corner}) || failed=1; \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/model_$${corner}.log || failed=1; \
	  printf 'NOTE handoff $(TOP) %s: %s\n' $${corner} "$$(cat $(HANDOFF_CHECK_DIR)/$(TOP)_$${corner}_driver.txt)"; \
	done; \
	exit $$failed

# The check must fail when the fast corner's models stand in for the slow
# ones, and when the slow corner's model is write_timing_model's own,
# whose checks leave out the SDC's derates and whose outputs keep the
# late arrival alone.
HANDOFF_RAW_SS := $(HANDOFF_WORK)/$(TOP)_SS.raw.lib
check-handoff-top-fails: $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)/$(TOP)_FF.lib \
  $(HANDOFF_DIR)/$(TOP)/$(TOP)_FF_early.lib $(HANDOFF_DIR)/$(TOP)/$(TOP)_SS.lib $(HANDOFF_CHECK_DIR)/$(TOP)_SS_ports.tsv
	@if $(call handoff_model_check,SS,$(HANDOFF_DIR)/$(TOP)/$(TOP)_FF.lib,$(HANDOFF_DIR)/$(TOP)/$(TOP)_FF_early.lib,fails_corner); then \
	  echo "the hand-off check passed the FF models as the SS ones"; exit 1; fi
	@grep -Eq '^FAIL handoff $(TOP) SS input setup: .*largest difference -?[0-9.]+ ps' $(HANDOFF_CHECK_DIR)/fails_corner.log \
	  || { grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/fails_corner.log; \
	       echo "the hand-off check failed, but not on input setup"; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/fails_corner.log
	@echo "the hand-off check rejects the FF models as the SS ones as expected"
	@if $(call handoff_model_check,SS,$(HANDOFF_RAW_SS),$(HANDOFF_RAW_SS),fails_raw); then \
	  echo "the hand-off check passed write_timing_model's own model"; exit 1; fi
	@for group in 'input hold' 'output hold'; do \
	  grep -q "^FAIL handoff $(TOP) SS $$group: " $(HANDOFF_CHECK_DIR)/fails_raw.log \
	    || { grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/fails_raw.log; \
	         echo "the hand-off check failed, but not on $$group"; exit 1; }; \
	done
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/fails_raw.log
	@echo "the hand-off check rejects write_timing_model's own model as expected"

# THE TILE'S MODELS AT THE TOP
# The routed top is timed at every corner with the tile's hand-off models
# in place of its flow view (flow/handoff/tile_models.tcl): the model for
# setup, the early model for hold. An integrator timing pkx_top's netlist
# with them must find it met, so a negative worst setup or hold fails.
handoff_tile_check = BLOCK=$(TOP) BLOCK_DIR=$(BUILD)/$(TOP) NUM_THREADS=$(HANDOFF_THREADS) SIGNOFF_MODE=func \
  HANDOFF_CORNER=$(1) HANDOFF_TILE_LATE=$(2) HANDOFF_TILE_EARLY=$(3) HANDOFF_CHECK_REPORT=$(HANDOFF_CHECK_DIR)/$(4).txt \
  $(HANDOFF_OPENROAD) flow/handoff/tile_models.tcl > $(HANDOFF_CHECK_DIR)/$(4).log 2>&1

.PHONY: check-handoff-tile check-handoff-tile-fails
check-handoff-tile: $(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner).lib $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner)_early.lib)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  model=$(HANDOFF_DIR)/$(TILE)/$(TILE)_$${corner}; \
	  $(call handoff_tile_check,$${corner},$${model}.lib,$${model}_early.lib,tile_models_$${corner}) || failed=1; \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/tile_models_$${corner}.log || failed=1; \
	done; \
	exit $$failed

# The check must fail on the tile's models written as they were before
# the clock pin transition was given (0 ps at clk): on r27's databases
# hold at FF reads -1.7 ps with them. On another build they may pass, and
# this target then says so and fails.
HANDOFF_ZERO_DIR := $(HANDOFF_CHECK_DIR)/zero_transition
check-handoff-tile-fails:
	@mkdir -p $(HANDOFF_ZERO_DIR)/views $(HANDOFF_ZERO_DIR)/work/logs
	@BLOCK=$(TILE) BLOCK_DIR=$(BUILD)/$(TILE) NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS=$(HANDOFF_ZERO_DIR)/views \
	  HANDOFF_WORK=$(HANDOFF_ZERO_DIR)/work SIGNOFF_MODE=func HANDOFF_CORNER=FF HANDOFF_CLOCK_TRANSITION= \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF_ZERO_DIR)/work/logs/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ZERO_DIR)/work/logs/views.log; echo "the tile's models at 0 ps were not written"; exit 1; }
	@grep -h '^views:' $(HANDOFF_ZERO_DIR)/work/logs/views.log
	@if $(call handoff_tile_check,FF,$(HANDOFF_ZERO_DIR)/views/$(TILE)_FF.lib,$(HANDOFF_ZERO_DIR)/views/$(TILE)_FF_early.lib,tile_models_fails); then \
	  grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK_DIR)/tile_models_fails.log; \
	  echo "the check passed the tile's models written at 0 ps"; exit 1; fi
	@grep -Eq '^FAIL handoff $(TILE) models in $(TOP) FF: setup [0-9.]+ ps, hold -[0-9.]+ ps' $(HANDOFF_CHECK_DIR)/tile_models_fails.log \
	  || { tail -n 5 $(HANDOFF_CHECK_DIR)/tile_models_fails.log; echo "the check failed, but not on hold"; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/tile_models_fails.log
	@echo "the check rejects the tile's models written at 0 ps as expected"
