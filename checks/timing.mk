# FLAT TIMING
# Both levels' final netlists are linked flat in sta, each tile copy with
# the tile's own SPEF under its instance, in one session for each mode and
# corner. A routed netlist is never rebuilt here, so a missing one fails.
FLAT_DIR := $(BUILD)/checks
FLAT_THREADS ?= 2
FLAT_STA = sta -no_init -exit -threads $(FLAT_THREADS) checks/flat_timing.tcl
# Every run names its inputs in full and clears the switches that a
# development session or a failing case may have left in the environment.
FLAT_FILES = FLAT_DEV= FLAT_SCOPE= FLAT_EXTRA_SDC= FLAT_INSERTION= FLAT_TILE_ALONE= \
  FLAT_TOP_NETLIST=$(BUILD)/pkx_top/6_final.v FLAT_TOP_SPEF=$(BUILD)/pkx_top/6_final.spef \
  FLAT_TILE_NETLIST=$(BUILD)/pkx_tile/6_final.v FLAT_TILE_SPEF=$(BUILD)/pkx_tile/6_final.spef \
  FLAT_TOP_SDC=constraints/pkx_top.sdc FLAT_TILE_SDC=constraints/pkx_tile.sdc
FLAT_LINES := '^(PASS|FAIL|NOTE)'
FLAT_BAD_SDC := tests/cases/flat_timing_late_tile.sdc

.PHONY: check-flat-timing check-flat-timing-fails

# Arguments: mode, corner, more environment. The tile is timed alone
# first, so that the flat run can compare hold inside it.
define flat_timing_run
	start=$$(date +%s); \
	rm -f $(FLAT_DIR)/flat_tile_$(1)_$(2).rpt.figures; \
	$(FLAT_FILES) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_SCOPE=tile FLAT_REPORT=$(FLAT_DIR)/flat_tile_$(1)_$(2).rpt \
	  $(FLAT_STA) > $(FLAT_DIR)/flat_tile_$(1)_$(2).log 2>&1 || failed=1; \
	grep -E $(FLAT_LINES) $(FLAT_DIR)/flat_tile_$(1)_$(2).log || failed=1; \
	$(FLAT_FILES) SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_DIR)/flat_timing_$(1)_$(2).rpt \
	  FLAT_TILE_ALONE=$(FLAT_DIR)/flat_tile_$(1)_$(2).rpt.figures $(3) $(FLAT_STA) > $(FLAT_DIR)/flat_timing_$(1)_$(2).log 2>&1 || failed=1; \
	grep -E $(FLAT_LINES) $(FLAT_DIR)/flat_timing_$(1)_$(2).log || failed=1; \
	echo "flat timing $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

# Insertion delay and skew are judged at SS in the functional mode. Every
# run is made before the target fails, so that one report shows every miss.
check-flat-timing: | $(LIBS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(call flat_timing_run,func,SS,FLAT_INSERTION=1); \
	$(call flat_timing_run,func,FF); \
	$(call flat_timing_run,shift,SS); \
	$(call flat_timing_run,shift,FF); \
	grep -hE '^(PASS|FAIL)' $(foreach run,func_SS func_FF shift_SS shift_FF,$(FLAT_DIR)/flat_timing_$(run).rpt) \
	  > $(FLAT_DIR)/flat_timing.txt || failed=1; \
	exit $$failed

# The check must fail on the insertion delay when copy 3 of the tile is
# clocked 700 ps late, and refuse to run with the tile's SPEF read as the
# top's.
check-flat-timing-fails: | $(LIBS)
	@mkdir -p $(FLAT_DIR)
	@if $(FLAT_FILES) SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_INSERTION=1 FLAT_EXTRA_SDC=$(FLAT_BAD_SDC) \
	  FLAT_REPORT=$(FLAT_DIR)/flat_timing_late_tile.rpt $(FLAT_STA) > $(FLAT_DIR)/flat_timing_late_tile.log 2>&1; then \
	  echo "flat timing passed with tile copy 3 clocked 700 ps late"; exit 1; fi
	@grep -Eq '^FAIL flat insertion func SS: max [0-9.]+ ps at u_tile_3/' $(FLAT_DIR)/flat_timing_late_tile.log \
	  || { grep -E $(FLAT_LINES) $(FLAT_DIR)/flat_timing_late_tile.log; \
	       echo "flat timing failed, but not on the insertion delay of tile copy 3"; exit 1; }
	@grep '^FAIL' $(FLAT_DIR)/flat_timing_late_tile.log
	@echo "flat timing rejects tile copy 3 clocked 700 ps late as expected"
	@if $(FLAT_FILES) SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_TOP_SPEF=$(BUILD)/pkx_tile/6_final.spef \
	  FLAT_REPORT=$(FLAT_DIR)/flat_timing_swapped_spef.rpt $(FLAT_STA) > $(FLAT_DIR)/flat_timing_swapped_spef.log 2>&1; then \
	  echo "flat timing ran with the tile's SPEF as the top's"; exit 1; fi
	@grep -q '^FAIL flat read: parasitics: ' $(FLAT_DIR)/flat_timing_swapped_spef.log \
	  || { grep -E $(FLAT_LINES) $(FLAT_DIR)/flat_timing_swapped_spef.log; \
	       echo "flat timing failed, but not on the top's parasitics"; exit 1; }
	@grep '^FAIL' $(FLAT_DIR)/flat_timing_swapped_spef.log
	@echo "flat timing refuses the tile's SPEF as the top's as expected"

# SPINE TO TILE PATHS
# Every path between a spine register and a tile pin, flat, with the
# worst setup and hold slack through each tile pin at every corner and
# mode, the budget that each pin takes against the tile's own, and the
# spread of the top's clk sinks about the tiles' mean (DR-9). A report,
# read as the flat check reads its inputs: a missing netlist or SPEF
# fails it.
SPINE_SESSIONS ?= func_SS func_TT func_FF shift_SS shift_TT shift_FF
SPINE_JOBS ?= 1
SPINE_REPORT := $(FLAT_DIR)/spine_paths
SPINE_TARGETS := $(addprefix spine-paths-,$(SPINE_SESSIONS))
.PHONY: spine-paths $(SPINE_TARGETS)

$(SPINE_TARGETS): spine-paths-%: | $(LIBS)
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); \
	$(FLAT_FILES) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) SPINE_REPORT=$(SPINE_REPORT) \
	  sta -no_init -exit -threads $(FLAT_THREADS) checks/spine_paths.tcl > $(FLAT_DIR)/spine_paths_$*.log 2>&1 \
	  || { grep -E $(FLAT_LINES) $(FLAT_DIR)/spine_paths_$*.log; exit 1; }; \
	grep -E $(FLAT_LINES) $(FLAT_DIR)/spine_paths_$*.log; \
	echo "spine paths $* took $$(( $$(date +%s) - start )) s"

spine-paths:
	@rm -rf $(SPINE_REPORT)
	@$(MAKE) --no-print-directory -j $(SPINE_JOBS) $(SPINE_TARGETS)
	@SPINE_RUNS="$(SPINE_SESSIONS)" SPINE_REPORT=$(SPINE_REPORT) sta -no_init -exit checks/spine_paths.tcl > $(FLAT_DIR)/spine_paths.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/spine_paths.log; exit 1; }
	@cat $(SPINE_REPORT).txt
