# CELL CLASSES
# The top's instances by class in each stage database as it stands. A
# missing stage fails the target, and none is rebuilt here.
CELL_CLASS_STAGES = 1_synth 2_floorplan 3_1_gplace 3_2_repair 3_place 4_1_cts 4_2_skew 4_cts \
  5_1_groute 5_route 5_2_eco 5_2_tree 5_2_hold $(filter-out 5_route 5_2_eco 5_2_tree 5_2_hold,$(TOP_FINAL_FROM)) 6_final
.PHONY: top-cell-classes
top-cell-classes:
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@start=$$(date +%s); \
	BLOCK=$(TOP) BLOCK_DIR=$(TOP_DIR) CLASS_STAGES="$(CELL_CLASS_STAGES)" NUM_THREADS=1 \
	  openroad -no_init -no_splash -exit -threads 1 checks/cell_classes.tcl > $(TOP_DIR)/logs/cell_classes.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/cell_classes.log; exit 1; }; \
	cat $(TOP_DIR)/reports/cell_classes.txt; \
	echo "top-cell-classes took $$(( $$(date +%s) - start )) s"

# HOLD CELLS
# Which hold cells of the final top could go, from one timing session
# for each mode and corner on the final database and its SPEF, and what
# they cost on the setup paths at SS. The sessions read the SDC as
# sign-off does, without the flow's register hold margin.
HOLD_SESSIONS ?= func_FF func_SS shift_FF shift_SS
HOLD_SETUP_SESSION ?= func_SS
HOLD_JOBS ?= 2
HOLD_TARGETS := $(addprefix top-hold-cells-,$(HOLD_SESSIONS))
HOLD_REPORT = env -u PKX_REGISTER_HOLD_MARGIN BLOCK=$(TOP) BLOCK_DIR=$(TOP_DIR) NUM_THREADS=1 \
  openroad -no_init -no_splash -exit -threads 1 checks/hold_cells_report.tcl
.PHONY: top-hold-cells $(HOLD_TARGETS)

$(HOLD_TARGETS): top-hold-cells-%:
	@mkdir -p $(TOP_DIR)/logs
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) HOLD_REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(HOLD_REPORT) > $(TOP_DIR)/logs/hold_cells_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/hold_cells_$*.log; exit 1; }
	@grep '^hold cells:' $(TOP_DIR)/logs/hold_cells_$*.log

top-hold-cells:
	@rm -rf $(TOP_DIR)/reports/hold_cells
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HOLD_JOBS) $(HOLD_TARGETS); \
	HOLD_REPORT_CORNER= HOLD_REPORT_RUNS="$(HOLD_SESSIONS)" HOLD_REPORT_SETUP_RUN=$(HOLD_SETUP_SESSION) \
	  $(HOLD_REPORT) > $(TOP_DIR)/logs/hold_cells.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/hold_cells.log; exit 1; }; \
	cat $(TOP_DIR)/reports/hold_cells.txt; \
	echo "top-hold-cells took $$(( $$(date +%s) - start )) s"
