# TOP
TOP := pkx_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_THREADS ?= 4
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))' 2>/dev/null)
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TILE_VIEW_DIR ?= $(TILE_DIR)
export TILE_VIEW_DIR

# The top's stages run beside the tile's, so they keep to their own threads.
$(TOP_DIR)/%: NUM_THREADS := $(TOP_THREADS)
$(TOP_DIR)/%: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
$(TOP_DIR)/%: export QT_QPA_PLATFORM := offscreen

TOP_SETUP := $(FLOW_LIB) flow/pkx_top/setup.tcl
$(eval $(call content_stamp,$(TOP_DIR)/stamps/rtl.md5,$(TOP_RTL)))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/synth.md5,flow/synth/synth.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/views.md5,$(TILE_VIEWS)))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/floorplan.md5,$(TOP_SETUP) flow/scan/scan_replace.tcl flow/pkx_top/floorplan.tcl flow/pkx_top/macros.tcl flow/pkx_top/pins.tcl constraints/$(TOP).sdc))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/pdn.md5,flow/pkx_top/pdn.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/global_place.md5,flow/scan/scan_stitch.tcl flow/pkx_top/global_place.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/repair.md5,flow/pkx_top/repair.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/detail_place.md5,flow/pkx_top/detail_place.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/global_route.md5,flow/pkx_top/global_route.tcl flow/pkx_top/congestion_picture.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/clock.md5,flow/pkx_top/clock.tcl flow/pkx_top/clock_sinks.tcl flow/lib/closure.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/skew.md5,flow/pkx_top/clock_skew.tcl flow/pkx_top/clock_balance.py))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/clock_repair.md5,flow/pkx_top/clock_repair.tcl flow/pkx_top/hold_cells.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/groute.md5,flow/pkx_top/groute.tcl flow/pkx_top/hold_cells.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/route.md5,flow/lib/route.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/final.md5,flow/lib/final.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/eco.md5,flow/pkx_top/eco.tcl flow/pkx_top/eco_hold.tcl flow/eco/eco.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/tree_eco.md5,flow/pkx_top/tree_eco.tcl flow/pkx_top/eco_rehang.tcl flow/eco/eco.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/hold_eco.md5,flow/pkx_top/hold_eco.tcl flow/pkx_top/hold_reading.tcl flow/eco/eco.tcl))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/vt_eco.md5,flow/pkx_top/vt_eco.tcl flow/pkx_top/skew_eco.tcl flow/pkx_top/clock_sinks.tcl flow/pkx_top/vt_reading.tcl))

$(TOP_DIR)/stamps/views.md5: | $(TILE_VIEWS)

.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-groute top-picture
.PHONY: top-cts top-route-global top-route top-eco top-tree-eco top-hold-eco top-vt-eco top-final top-gds
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-global-place: $(TOP_DIR)/3_1_gplace.odb
top-place: $(TOP_DIR)/3_place.odb
top-groute: $(TOP_DIR)/3_groute.odb
top-picture: $(TOP_DIR)/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-route-global: $(TOP_DIR)/5_1_groute.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_2_eco.odb
top-tree-eco: $(TOP_DIR)/5_2_tree.odb
top-hold-eco: $(TOP_DIR)/5_2_hold.odb
top-vt-eco: $(TOP_DIR)/5_2_vt.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# The tiles are hardened, so the top's synthesis keeps pkx_tile as a black
# box and maps only the top's own logic.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/rtl.md5 $(TOP_DIR)/stamps/synth.md5 | $(LIBS)
	@test -n "$(TOP_RTL)" || { echo "no RTL file list for $(TOP) (designs/$(TOP).json)"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@start=$$(date +%s); \
	DESIGN=$(TOP) RTL_FILES="--blackboxed-module $(TILE) $(TOP_RTL)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SYNTH_NETLIST=$@ REPORT_DIR=$(TOP_DIR)/reports CLOCK_PERIOD_PS=1000 SYNTH_KEEP_MODULES=pkx_spine_column* \
	  $(YOSYS) -c flow/synth/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" >> $(TOP_DIR)/reports/stage_seconds.txt
	@cat $(TOP_DIR)/reports/synth_cells.txt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(TOP_DIR)/stamps/views.md5 $(TOP_DIR)/stamps/floorplan.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),2_floorplan,flow/pkx_top/floorplan.tcl)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/stamps/pdn.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),2_pdn,flow/pkx_top/pdn.tcl)

$(TOP_DIR)/3_1_gplace.odb: $(TOP_DIR)/2_pdn.odb $(TOP_DIR)/stamps/global_place.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),3_1_gplace,flow/pkx_top/global_place.tcl)

$(TOP_DIR)/3_2_repair.odb: $(TOP_DIR)/3_1_gplace.odb $(TOP_DIR)/stamps/repair.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),3_2_repair,flow/pkx_top/repair.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_repair.odb $(TOP_DIR)/stamps/detail_place.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),3_place,flow/pkx_top/detail_place.tcl)

$(TOP_DIR)/3_groute.odb: $(TOP_DIR)/3_place.odb $(TOP_DIR)/stamps/global_route.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),3_groute,flow/pkx_top/global_route.tcl)

# CLOCK TREE AND ROUTING
$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_DIR)/stamps/clock.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),4_1_cts,flow/pkx_top/clock.tcl)

# The skew plan's delay chains go in before timing repair (see
# flow/pkx_top/clock_skew.tcl).
$(TOP_DIR)/4_2_skew.odb: $(TOP_DIR)/4_1_cts.odb $(TOP_DIR)/stamps/skew.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),4_2_skew,flow/pkx_top/clock_skew.tcl)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_2_skew.odb $(TOP_DIR)/stamps/clock_repair.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),4_cts,flow/pkx_top/clock_repair.tcl)

$(TOP_DIR)/5_1_groute.odb: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/stamps/groute.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_1_groute,flow/pkx_top/groute.tcl)

# Detailed routing is most of the top's run time, so it takes more threads.
TOP_ROUTE_THREADS ?= 8
$(TOP_DIR)/5_route.odb: NUM_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_route.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_groute.odb $(TOP_DIR)/stamps/route.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_route,flow/lib/route.tcl)

# CLOCK NET ECO
# The slowest nets of the routed register tree are split, the flops that a
# tile drives straight get a hold cell where their hold at FF is short,
# and only the nets of the new, moved and reconnected cells are routed
# again (flow/pkx_top/eco.tcl).
$(TOP_DIR)/5_2_eco.odb: NUM_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_eco.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_DIR)/stamps/eco.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_2_eco,flow/pkx_top/eco.tcl)

# TREE ECO
# Late subtrees of the core clock's tree are hung on earlier nets nearby,
# with routing, on the clock net ECO's routed tree
# (flow/pkx_top/tree_eco.tcl).
$(TOP_DIR)/5_2_tree.odb: NUM_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_tree.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_tree.odb: $(TOP_DIR)/5_2_eco.odb $(TOP_DIR)/stamps/tree_eco.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_2_tree,flow/pkx_top/tree_eco.tcl)

# HOLD ECO
# Hold cells with routing ahead of every endpoint that the tree ECO left
# under the hold ECO's target (flow/pkx_top/hold_eco.tcl).
$(TOP_DIR)/5_2_hold.odb: NUM_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_hold.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_hold.odb: $(TOP_DIR)/5_2_tree.odb $(TOP_DIR)/stamps/hold_eco.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_2_hold,flow/pkx_top/hold_eco.tcl)

# VT ECO
# The last hold misses are mended by Vt swaps on the database of the hold
# ECO, which need no routing (flow/pkx_top/vt_eco.tcl); before them
# the core clock's tree is balanced by Vt swaps of its own cells
# (flow/pkx_top/skew_eco.tcl).
$(TOP_DIR)/5_2_vt.odb: NUM_THREADS := $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_vt.odb: OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
$(TOP_DIR)/5_2_vt.odb: $(TOP_DIR)/5_2_hold.odb $(TOP_DIR)/stamps/vt_eco.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),5_2_vt,flow/pkx_top/vt_eco.tcl,VT_FROM=5_2_hold)

# The final stage takes the database of the Vt ECO; TOP_FINAL_FROM names
# another stage for a trial (5_route leaves both ECO stages out).
TOP_FINAL_FROM ?= 5_2_vt
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/$(TOP_FINAL_FROM).odb $(TOP_DIR)/stamps/final.md5
	$(call openroad_stage,$(TOP),$(TOP_DIR),6_final,flow/lib/final.tcl,FINAL_FROM=$(TOP_FINAL_FROM))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# The SRAMs have no layout of their own, and the tiles come from the
# tile's GDS.
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TILE_DIR)/$(TILE).lef
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/lib/stream_gds.py
	@start=$$(date +%s); \
	klayout -zz -rd design=$(TOP) -rd def_file=$(TOP_DIR)/6_final.def -rd out_file=$@.partial \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_GDS_LEFS)" \
	  -rd gds_files="$(TILE_GDS_CELLS) $(TILE_DIR)/6_final.gds" -rd allow_empty='fake.*' \
	  -r flow/lib/stream_gds.py > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/6_gds.log; exit 1; }; \
	mv $@.partial $@; \
	echo "6_gds $$(( $$(date +%s) - start ))" >> $(TOP_DIR)/reports/stage_seconds.txt
	@tail -n 1 $(TOP_DIR)/logs/6_gds.log

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/lib/picture.tcl flow/lib/picture_view.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_UM_PER_PIXEL=0.25 \
	  $(OPENROAD) flow/lib/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# FLOORPLAN CHECK
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_DIR)/3_place.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/$(TOP)/setup.tcl CHECK_TARGETS=flow/$(TOP)/targets.tcl \
	  $(CHECK_FLOORPLAN) 2>&1 | tee $(TOP_DIR)/reports/check_floorplan.txt | grep -E '^(PASS|FAIL|NOTE|checked)'

# BUMPS
# The IR-drop feed points follow the M9 straps, so they are written from
# the grid and committed with the sign-off configuration. top-bumps-check
# fails when the committed copy no longer matches the grid.
TOP_BUMPS := signoff/$(TOP).bumps.toml
.PHONY: top-bumps top-bumps-check
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/2_pdn.odb flow/pkx_top/bumps.tcl
	BLOCK=$(TOP) BLOCK_DIR=$(TOP_DIR) BUMPS_TOML=$@ \
	  $(OPENROAD) flow/pkx_top/bumps.tcl > $(TOP_DIR)/logs/bumps.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/bumps.log; exit 1; }
	@grep '^bumps:' $(TOP_DIR)/logs/bumps.log

top-bumps: $(TOP_DIR)/bumps.toml
	cp $< $(TOP_BUMPS)

define bumps_compare
cmp -s $(1) $(2) || { echo "$(2) differs from the grid's feed points, run make top-bumps"; exit 1; }; \
	echo "$(2) matches the grid"
endef

top-bumps-check: $(TOP_DIR)/bumps.toml
	@$(call bumps_compare,$<,$(TOP_BUMPS))

# The bad case: the committed feed points with the first VDD bump moved by
# one strap pitch (6 um), which the comparison must refuse.
.PHONY: top-bumps-check-fails
top-bumps-check-fails: $(TOP_DIR)/bumps.toml
	@sed '0,/"M9", 29.296, 25.000/s//"M9", 35.296, 25.000/' $(TOP_BUMPS) > $(TOP_DIR)/reports/bumps_moved.toml
	@! cmp -s $(TOP_BUMPS) $(TOP_DIR)/reports/bumps_moved.toml || { echo "the bad case did not change the feed points"; exit 1; }
	@if ( $(call bumps_compare,$<,$(TOP_DIR)/reports/bumps_moved.toml) ); then \
	  echo "top-bumps-check-fails: the moved bump was accepted"; exit 1; \
	else echo "top-bumps-check-fails: the moved bump was refused, as it must be"; fi
