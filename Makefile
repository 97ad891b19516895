SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build
LIB_DIR := $(BUILD)/lib
NUM_THREADS ?= 8
SIGNOFF_MODE ?= func
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys
export PLATFORM_DIR LIB_DIR NUM_THREADS SIGNOFF_MODE

.PHONY: all libs FORCE
all: tile-place

# CONTENT STAMPS
# A stamp is rewritten only when the files behind it change, so that a
# touched or checked-out file with the same content restarts nothing.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs one OpenROAD stage of a block and appends its wall time.
# Arguments: block, block folder, stage name, script, more environment.
define openroad_stage
	@mkdir -p $(2)/logs $(2)/reports
	@start=$$(date +%s); \
	BLOCK=$(1) BLOCK_DIR=$(2) $(5) $(OPENROAD) $(4) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(3).log; echo "$(3) failed, see $(2)/logs/$(3).log"; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(2)/reports/stage_seconds.txt; \
	if [ -f $(2)/reports/$(3).rpt ]; then tr '\n' ' ' < $(2)/reports/$(3).rpt; echo; fi
endef

# LIBRARIES
# The kit's Liberty files are unpacked once for Yosys and ABC.
LIB_VTS := LVT RVT SLVT
LIB_CORNERS := SS FF TT
LIB_NAMES := $(foreach vt,$(LIB_VTS),$(foreach corner,$(LIB_CORNERS),\
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))
LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(LIB_NAMES)))

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# TILE
TILE := pkx_tile
TILE_DIR := $(BUILD)/$(TILE)
# Every script under flow/lib/ is an input of the top's floorplan stage and
# of all that follows it, so report scripts live in checks/.
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TILE).json"))["files"]))' 2>/dev/null)

$(eval $(call content_stamp,$(TILE_DIR)/stamps/rtl.md5,$(TILE_RTL)))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/synth.md5,flow/synth/synth.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/floorplan.md5,flow/lib/platform.tcl flow/lib/stage.tcl flow/scan/scan_replace.tcl flow/pkx_tile/setup.tcl flow/pkx_tile/floorplan.tcl constraints/$(TILE).sdc))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/pdn.md5,flow/pkx_tile/pdn.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/global_place.md5,flow/pkx_tile/slices.tcl flow/pkx_tile/global_place.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/repair.md5,flow/pkx_tile/repair.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/detail_place.md5,flow/lib/slice_check.tcl flow/pkx_tile/detail_place.tcl))

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-global-place: $(TILE_DIR)/3_1_gplace.odb
tile-place: $(TILE_DIR)/3_place.odb

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/stamps/rtl.md5 $(TILE_DIR)/stamps/synth.md5 | $(LIBS)
	@test -n "$(TILE_RTL)" || { echo "no RTL file list for $(TILE) (designs/$(TILE).json)"; exit 1; }
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@start=$$(date +%s); \
	DESIGN=$(TILE) RTL_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ REPORT_DIR=$(TILE_DIR)/reports CLOCK_PERIOD_PS=1000 \
	  $(YOSYS) -c flow/synth/synth.tcl > $(TILE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TILE_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" >> $(TILE_DIR)/reports/stage_seconds.txt
	@cat $(TILE_DIR)/reports/synth_cells.txt

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/1_synth.v $(TILE_DIR)/stamps/floorplan.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),2_floorplan,flow/pkx_tile/floorplan.tcl)

$(TILE_DIR)/2_pdn.odb: $(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/stamps/pdn.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),2_pdn,flow/pkx_tile/pdn.tcl)

$(TILE_DIR)/3_1_gplace.odb: $(TILE_DIR)/2_pdn.odb $(TILE_DIR)/stamps/global_place.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),3_1_gplace,flow/pkx_tile/global_place.tcl)

$(TILE_DIR)/3_2_repair.odb: $(TILE_DIR)/3_1_gplace.odb $(TILE_DIR)/stamps/repair.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),3_2_repair,flow/pkx_tile/repair.tcl)

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/3_2_repair.odb $(TILE_DIR)/stamps/detail_place.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),3_place,flow/pkx_tile/detail_place.tcl)

# TILE BACK END
# Chains, clock tree, routing, fill and GDS on the placed tile. Detailed
# routing keeps to its own thread count, since other blocks run beside it.
# The router's result depends on its thread count: the signed-off tile was
# routed at 8 threads, so a rebuild at 8 repeats it.
TILE_ROUTE_THREADS ?= 8
TILE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
TILE_GDS_CELLS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(eval $(call content_stamp,$(TILE_DIR)/stamps/stitch.md5,flow/scan/scan_stitch.tcl flow/pkx_tile/stitch.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/clock.md5,flow/lib/closure.tcl flow/pkx_tile/clock.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/clock_repair.md5,flow/pkx_tile/clock_repair.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/global_route.md5,flow/pkx_tile/groute.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/route.md5,flow/lib/route.tcl))
$(eval $(call content_stamp,$(TILE_DIR)/stamps/final.md5,flow/lib/final.tcl))

.PHONY: tile-stitch tile-cts tile-groute tile-route tile-final tile-gds tile-report tile-final-views
tile-stitch: $(TILE_DIR)/3_3_stitch.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-groute: $(TILE_DIR)/5_1_groute.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds

$(TILE_DIR)/3_3_stitch.odb: $(TILE_DIR)/3_place.odb $(TILE_DIR)/stamps/stitch.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),3_3_stitch,flow/pkx_tile/stitch.tcl)

$(TILE_DIR)/chains.tsv: $(TILE_DIR)/3_3_stitch.odb

# The tree is built with the slow corner alone and repaired at both.
$(TILE_DIR)/4_1_cts.odb: $(TILE_DIR)/3_3_stitch.odb $(TILE_DIR)/stamps/clock.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),4_1_cts,flow/pkx_tile/clock.tcl)

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/4_1_cts.odb $(TILE_DIR)/stamps/clock_repair.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),4_cts,flow/pkx_tile/clock_repair.tcl)

$(TILE_DIR)/5_1_groute.odb: $(TILE_DIR)/4_cts.odb $(TILE_DIR)/stamps/global_route.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),5_1_groute,flow/pkx_tile/groute.tcl)

$(TILE_DIR)/5_route.odb: NUM_THREADS := $(TILE_ROUTE_THREADS)
$(TILE_DIR)/5_route.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TILE_ROUTE_THREADS)
$(TILE_DIR)/5_route.odb: $(TILE_DIR)/5_1_groute.odb $(TILE_DIR)/stamps/route.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),5_route,flow/lib/route.tcl)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_route.odb $(TILE_DIR)/stamps/final.md5
	$(call openroad_stage,$(TILE),$(TILE_DIR),6_final,flow/lib/final.tcl)

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb flow/lib/stream_gds.py
	@start=$$(date +%s); \
	klayout -zz -rd design=$(TILE) -rd def_file=$(TILE_DIR)/6_final.def -rd out_file=$@.partial \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TILE_GDS_LEFS)" \
	  -rd gds_files="$(TILE_GDS_CELLS)" -rd allow_empty= \
	  -r flow/lib/stream_gds.py > $(TILE_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(TILE_DIR)/logs/6_gds.log; exit 1; }; \
	mv $@.partial $@; \
	echo "6_gds $$(( $$(date +%s) - start ))" >> $(TILE_DIR)/reports/stage_seconds.txt
	@tail -n 1 $(TILE_DIR)/logs/6_gds.log

# Timing of the routed tile with extracted parasitics, one session for
# each corner as at sign-off.
REPORT_CORNERS := SS FF TT
TILE_REPORTS := $(foreach corner,$(REPORT_CORNERS),$(TILE_DIR)/reports/6_final_$(SIGNOFF_MODE)_$(corner).timing.rpt)
tile-report: $(TILE_REPORTS)
	@for report in $(TILE_REPORTS); do echo "$$report: $$(tr '\n' ' ' < $$report)"; done
	@for report in $(TILE_REPORTS:.timing.rpt=.clock.rpt); do echo "$$report: $$(tr '\n' ' ' < $$report)"; done

$(TILE_DIR)/reports/6_final_$(SIGNOFF_MODE)_%.timing.rpt: $(TILE_DIR)/6_final.odb flow/pkx_tile/report.tcl flow/lib/closure.tcl constraints/$(TILE).sdc
	$(call openroad_stage,$(TILE),$(TILE_DIR),6_report_$(SIGNOFF_MODE)_$*,flow/pkx_tile/report.tcl,REPORT_CORNER=$*)

# TILE VIEWS
# One session a corner, because with several corners loaded every timing
# model gets the slow corner's clock to output.
VIEW_CORNERS := SS FF TT
TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_DIR)/$(TILE)_$(corner).lib)

.PHONY: tile-abstract
tile-abstract: $(TILE_VIEWS)

# The views come from the routed tile once it exists, else from the
# placed one.
TILE_VIEW_STAGE ?= $(if $(wildcard $(TILE_DIR)/6_final.odb),6_final,3_place)

$(TILE_DIR)/$(TILE)_%.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/lib/write_views.tcl constraints/$(TILE).sdc
	$(call openroad_stage,$(TILE),$(TILE_DIR),4_views_$*,flow/lib/write_views.tcl,VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$* VIEW_SDC=constraints/$(TILE).sdc)

$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/$(TILE)_SS.lib

tile-final-views: $(TILE_DIR)/6_final.odb
	@$(MAKE) --no-print-directory tile-abstract TILE_VIEW_STAGE=6_final

# TILE ECO
# A change on a routed tile (flow/pkx_tile/eco.tcl), run on request:
# make tile-final-eco ECO_FROM=<folder with 6_final.odb> ECO_OUT=<folder>.
# The ECO's database, DEF, netlist and SPEF (6_eco.*) go to ECO_OUT, which
# must be neither ECO_FROM nor a block folder of this build. Its input and
# its output are then timed one corner a session, and the target fails on
# negative slack after the ECO.
ECO_THREADS ?= 4
eco_folders = test -n "$(ECO_FROM)" -a -n "$(ECO_OUT)" \
    || { echo "usage: make $@ ECO_FROM=<folder with 6_final.odb> ECO_OUT=<folder>"; exit 1; }; \
  test -f $(ECO_FROM)/6_final.odb || { echo "no 6_final.odb in $(ECO_FROM)"; exit 1; }; \
  for folder in $(ECO_FROM) $(TILE_DIR) $(TOP_DIR); do \
    if [ "$$(realpath -m $$folder)" = "$$(realpath -m $(ECO_OUT))" ]; then \
      echo "ECO_OUT must be a folder of its own, not $$folder"; exit 1; fi; \
  done

# Block, reading (before or after) and corner.
eco_timing = $(call openroad_stage,$(1),$(ECO_OUT),6_eco_$(2)_$(3),flow/eco/eco_timing.tcl,ECO_DB=$(ECO_FROM)/6_final.odb ECO_READING=$(2) ECO_CORNER=$(3))

.PHONY: tile-final-eco
tile-final-eco: NUM_THREADS := $(ECO_THREADS)
tile-final-eco: OPENROAD := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
tile-final-eco: | $(LIBS)
	@$(eco_folders)
	$(call openroad_stage,$(TILE),$(ECO_OUT),6_eco,flow/pkx_tile/eco.tcl,ECO_DB=$(ECO_FROM)/6_final.odb)
	$(call eco_timing,$(TILE),before,SS)
	$(call eco_timing,$(TILE),before,FF)
	$(call eco_timing,$(TILE),after,SS)
	$(call eco_timing,$(TILE),after,FF)
	@cat $(ECO_OUT)/reports/6_eco.rpt

# The bad case: three hold cells ahead of the worst setup endpoint at SS
# (63.1 ps of setup on r23's tile, about 30 ps a cell), which the reading
# after the change must refuse.
.PHONY: tile-final-eco-fails
tile-final-eco-fails:
	@if $(MAKE) --no-print-directory tile-final-eco ECO_PICK=setup ECO_CHAIN=3 > $(ECO_OUT).fails.log 2>&1; then \
	  echo "tile-final-eco-fails: the ECO with three cells on the worst setup path was accepted"; exit 1; \
	elif grep -q 'ps after the ECO' $(ECO_OUT).fails.log; then \
	  grep 'ps after the ECO' $(ECO_OUT).fails.log | head -n 1; \
	  echo "tile-final-eco-fails: the reading after the ECO refused it, as it must"; \
	else tail -n 20 $(ECO_OUT).fails.log; echo "tile-final-eco-fails: failed before the reading after the ECO"; exit 1; fi

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(OPENROAD) flow/check_floorplan.tcl

.PHONY: tile-check-floorplan check-floorplan-fails
tile-check-floorplan: $(TILE_DIR)/3_place.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/$(TILE)/setup.tcl CHECK_TARGETS=flow/$(TILE)/targets.tcl \
	  CHECK_SLICES=$(TILE_DIR)/slices.tsv $(CHECK_FLOORPLAN) 2>&1 | tee $(TILE_DIR)/reports/check_floorplan.txt | grep -E '^(PASS|FAIL|NOTE|checked)'

# The check must reject a copy of the tile's settings whose pins are on the
# north edge.
check-floorplan-fails: $(TILE_DIR)/3_place.odb
	@if CHECK_DB=$< CHECK_SETTINGS=tests/cases/pkx_tile_setup_north_pins.tcl CHECK_TARGETS=flow/$(TILE)/targets.tcl \
	  $(CHECK_FLOORPLAN) > $(TILE_DIR)/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed settings with north pins"; exit 1; fi
	@grep -q '^FAIL setting pin_sides' $(TILE_DIR)/reports/check_floorplan_bad.txt \
	  || { echo "check_floorplan failed, but not on the pin side"; cat $(TILE_DIR)/reports/check_floorplan_bad.txt; exit 1; }
	@echo "check_floorplan rejects north pins as expected"

# CI
.PHONY: ci-tile-place
ci-tile-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory tile-place tile-check-floorplan check-floorplan-fails; \
	echo "ci-tile-place took $$(( $$(date +%s) - start )) s"

-include flow/pkx_top/rules.mk

# OWN CHECKS
-include checks/*.mk

# CI
# Every landing: the lock, the design description, the bench, mutants and
# coverage at both levels, the tile through placement with its floorplan
# check, the reset simulation, and the early sign-off of each level's
# constraints. The two bench runs and the tile's placement run side by
# side, four, four and eight threads.
SIGNOFF := signoff run
CI_DIR := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-bench-tile ci-bench-top ci-early
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 ci-bench-tile ci-bench-top ci-tile-place; \
	$(MAKE) --no-print-directory check-reset check-reset-fails ci-early; \
	echo "ci took $$(( $$(date +%s) - start )) s"

ci-bench: ci-bench-tile ci-bench-top

ci-bench-tile:
	$(SIGNOFF) signoff/pkx_tile.toml --only $(CI_CHECKS) -j 4 --out $(CI_DIR)/pkx_tile-bench

ci-bench-top:
	$(SIGNOFF) signoff/pkx_top.toml --only $(CI_CHECKS) -j 4 --out $(CI_DIR)/pkx_top-bench

ci-early: $(TILE_DIR)/3_place.odb top-synth
	$(SIGNOFF) signoff/pkx_tile.toml --early $(TILE_DIR)/3_place.odb -j 4 --out $(CI_DIR)/pkx_tile-early
	$(SIGNOFF) signoff/pkx_top.toml --early $(BUILD)/pkx_top/1_synth.v -j 4 --out $(CI_DIR)/pkx_top-early

# PICTURES
# Layout pictures for the run records; runs/ keeps the committed copies.
.PHONY: tile-picture pictures
tile-picture: $(TILE_DIR)/3_place.png
pictures: $(TILE_DIR)/6_final.png $(TOP_DIR)/6_final.png

$(TILE_DIR)/%.png: $(TILE_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_UM_PER_PIXEL=0.2 \
	  $(OPENROAD) flow/lib/picture.tcl > $(TILE_DIR)/logs/picture_$*.log 2>&1

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_UM_PER_PIXEL=0.3 \
	  $(OPENROAD) flow/lib/picture.tcl > $(TOP_DIR)/logs/picture_6_final.log 2>&1

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command at
# both levels and the own checks. Every step runs, and the target fails
# when any of them failed. Only a verdict of SIGNOFF PASS counts as a pass.
# The tile's sign-off runs beside the top's back end (SIGNOFF_TILE_JOBS),
# and the own checks beside the top's sign-off (SIGNOFF_JOBS), which
# reads the tile's run for its levels check and so comes after it.
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
OWN_CHECKS := tile-check-floorplan check-floorplan-fails check-floorplan-top check-floorplan-top-fails \
  check-floorplan-routed top-bumps-check top-bumps-check-fails check-flat-timing check-flat-timing-fails \
  check-scan-tile check-scan-top check-scan-fails check-scan-in-cone check-scan-in-cone-fails \
  check-reset check-reset-fails check-tile-bench check-tile-bench-fails \
  check-state-latency check-state-latency-fails check-clock-gates check-clock-gates-fails \
  check-reciprocal-sweep check-reciprocal-sweep-fails

# One level's sign-off run into its log, and its verdict line.
signoff_level = $(SIGNOFF) signoff/$(1).toml --record -j $(2) > $(BUILD)/signoff/$(1).log 2>&1 || true; \
  verdict=$$(grep -E '^SIGNOFF ' $(BUILD)/signoff/$(1).log | tail -n 1 || true); \
  echo "$${verdict:-SIGNOFF ERROR $(1) (no verdict)}" > $(BUILD)/signoff/$(1).verdict

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tile-gds tile-final-views
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/*.verdict $(BUILD)/signoff/checks.summary
	@{ $(call signoff_level,$(TILE),$(SIGNOFF_TILE_JOBS)); } & \
	top=0; $(MAKE) --no-print-directory top-gds || top=$$?; \
	wait; exit $$top
	@{ $(call signoff_level,$(TOP),$(SIGNOFF_JOBS)); } & \
	: > $(BUILD)/signoff/checks.summary; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(BUILD)/signoff/checks.summary; \
	  else \
	    echo "FAIL $$check (see $(BUILD)/signoff/$$check.log)" >> $(BUILD)/signoff/checks.summary; \
	  fi; \
	done; \
	wait
	@failed=0; : > $(SIGNOFF_SUMMARY); \
	for level in $(TILE) $(TOP); do \
	  cat $(BUILD)/signoff/$$level.log; \
	  verdict=$$(cat $(BUILD)/signoff/$$level.verdict 2>/dev/null); \
	  echo "$${verdict:-SIGNOFF ERROR $$level (no verdict)}" >> $(SIGNOFF_SUMMARY); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	cat $(BUILD)/signoff/checks.summary >> $(SIGNOFF_SUMMARY); \
	if grep -q '^FAIL' $(BUILD)/signoff/checks.summary; then failed=1; fi; \
	test -s $(BUILD)/signoff/checks.summary || failed=1; \
	cat $(SIGNOFF_SUMMARY); exit $$failed
