# SCAN SHIFT
# Every chain of the final netlists is shifted with scan_en high and
# compared with its stimulus, delayed by the chain's length in chains.tsv.
# The cell models are written by Yosys from the kit's Liberty, with a latch
# model for the clock gates, which read_liberty leaves out.
SCAN_DIR := $(BUILD)/scan
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 3
SCAN_TILE_NETLIST ?= $(TILE_DIR)/6_final.v
SCAN_TILE_CHAINS ?= $(TILE_DIR)/chains.tsv
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP_DIR)/chains.tsv
SCAN_LIBS := $(foreach lib,$(LIBS),$(if $(findstring _SS_,$(lib)),$(lib)))
SCAN_MACRO_MODELS := rtl/sim/fakeram7_64x256.sv rtl/sim/fakeregfile_64x64.sv
SCAN_SHIFT := python3 checks/scan_shift.py
SCAN_RUN := $(SCAN_SHIFT) run --models $(SCAN_DIR)/cells.v --bench checks/scan_shift_tb.sv \
  --build $(SCAN_DIR)/sim --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

# The top's chain list is written when its chains are stitched, in global
# placement.
$(TOP_DIR)/chains.tsv: $(TOP_DIR)/3_1_gplace.odb

$(SCAN_DIR)/cells.v: $(SCAN_LIBS) checks/scan_shift.py
	$(SCAN_SHIFT) models --out $@ $(SCAN_LIBS)

.PHONY: check-scan-tile check-scan-top check-scan-fails
check-scan-tile: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_DIR)/cells.v checks/scan_shift_tb.sv
	$(SCAN_RUN) --top $(TILE) --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --work $(SCAN_DIR)/$(TILE) | tee $(SCAN_DIR)/$(TILE).txt

# The tiles' chains are reached through the top's ports, so the tile's
# netlist and chain list are read as well.
check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) \
  $(SCAN_DIR)/cells.v checks/scan_shift_tb.sv
	$(SCAN_RUN) --top $(TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --block-chains $(TILE)=$(SCAN_TILE_CHAINS) \
	  $(addprefix --sim-models ,$(SCAN_MACRO_MODELS)) --work $(SCAN_DIR)/$(TOP) | tee $(SCAN_DIR)/$(TOP).txt

# The check must reject a tile chain list that is one flop short and a tile
# netlist whose chain 5 starts from a tie, each on that chain alone.
SCAN_FAILS_DIR := $(SCAN_DIR)/fails
check-scan-fails: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_DIR)/cells.v checks/scan_shift_tb.sv
	@mkdir -p $(SCAN_FAILS_DIR)
	@sed -f tests/cases/scan_chains_short.sed $(SCAN_TILE_CHAINS) > $(SCAN_FAILS_DIR)/chains.tsv
	@sed -f tests/cases/scan_tile_tied_link.sed $(SCAN_TILE_NETLIST) > $(SCAN_FAILS_DIR)/$(TILE).v
	@if cmp -s $(SCAN_TILE_CHAINS) $(SCAN_FAILS_DIR)/chains.tsv; then echo "scan_chains_short.sed changed nothing"; exit 1; fi
	@if cmp -s $(SCAN_TILE_NETLIST) $(SCAN_FAILS_DIR)/$(TILE).v; then echo "scan_tile_tied_link.sed changed nothing"; exit 1; fi

	@if $(SCAN_RUN) --top $(TILE) --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_FAILS_DIR)/chains.tsv \
	  --work $(SCAN_FAILS_DIR)/short > $(SCAN_FAILS_DIR)/short.txt; then \
	  echo "scan_shift passed a chain list one flop short"; exit 1; fi
	@if ! grep -q '^FAIL chain 2: .*simulated length [0-9]*, chains.tsv [0-9]*' $(SCAN_FAILS_DIR)/short.txt \
	  || [ $$(grep -c '^FAIL' $(SCAN_FAILS_DIR)/short.txt) -ne 1 ]; then \
	  cat $(SCAN_FAILS_DIR)/short.txt; echo "scan_shift failed, but not on the length of chain 2 alone"; exit 1; fi
	@grep '^FAIL' $(SCAN_FAILS_DIR)/short.txt

	@if $(SCAN_RUN) --top $(TILE) --netlist $(SCAN_FAILS_DIR)/$(TILE).v --chains $(SCAN_TILE_CHAINS) \
	  --work $(SCAN_FAILS_DIR)/tied > $(SCAN_FAILS_DIR)/tied.txt; then \
	  echo "scan_shift passed a netlist with a tied link"; exit 1; fi
	@if ! grep -q '^FAIL chain 5: .*reaches constant.*does not follow scan_in\[5\]' $(SCAN_FAILS_DIR)/tied.txt \
	  || [ $$(grep -c '^FAIL' $(SCAN_FAILS_DIR)/tied.txt) -ne 1 ]; then \
	  cat $(SCAN_FAILS_DIR)/tied.txt; echo "scan_shift failed, but not on the tied link of chain 5 alone"; exit 1; fi
	@grep '^FAIL' $(SCAN_FAILS_DIR)/tied.txt
	@echo "scan_shift rejects a short chain list and a tied link as expected"

# SCAN INPUT CONE
# The functional mode's setup false path from scan_in[*] holds only while
# every scan_in bit ends on SI pins whose flops select SI on scan_en alone.
SCAN_IN_CONE := python3 checks/scan_in_cone.py --top $(TOP) --tile $(TILE) \
  --top-netlist $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) $(SCAN_LIBS)
SCAN_IN_CONE_INPUTS := $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_LIBS) checks/scan_in_cone.py checks/scan_shift.py

.PHONY: check-scan-in-cone check-scan-in-cone-fails
check-scan-in-cone: $(SCAN_IN_CONE_INPUTS)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_IN_CONE) | tee $(SCAN_DIR)/scan_in_cone.txt

# A bad copy of one level's netlist replaces the good one, and the check
# must fail on the expected claim alone. Arguments: case, netlist, option,
# expected FAIL line.
SCAN_IN_CONE_FAILS_DIR := $(SCAN_DIR)/scan_in_cone_fails
define scan_in_cone_case
	@sed -f tests/cases/$(1).sed $(2) > $(SCAN_IN_CONE_FAILS_DIR)/$(1).v
	@if cmp -s $(2) $(SCAN_IN_CONE_FAILS_DIR)/$(1).v; then echo "$(1).sed changed nothing"; exit 1; fi
	@if $(SCAN_IN_CONE) $(3) $(SCAN_IN_CONE_FAILS_DIR)/$(1).v > $(SCAN_IN_CONE_FAILS_DIR)/$(1).txt; then \
	  echo "scan_in_cone passed $(1)"; exit 1; fi
	@if ! grep -q '$(4)' $(SCAN_IN_CONE_FAILS_DIR)/$(1).txt \
	  || [ $$(grep -c '^FAIL' $(SCAN_IN_CONE_FAILS_DIR)/$(1).txt) -ne 2 ]; then \
	  cat $(SCAN_IN_CONE_FAILS_DIR)/$(1).txt; echo "scan_in_cone failed, but not on $(1) alone"; exit 1; fi
	@grep '^FAIL' $(SCAN_IN_CONE_FAILS_DIR)/$(1).txt
endef

# The cases: a tile flop whose D pin takes scan_in[5], a tile instance
# whose scan_en is tied low, and an inverter after the tile's scan_en port.
check-scan-in-cone-fails: $(SCAN_IN_CONE_INPUTS)
	@mkdir -p $(SCAN_IN_CONE_FAILS_DIR)
	$(call scan_in_cone_case,scan_in_cone_tile_d_pin,$(SCAN_TILE_NETLIST),--tile-netlist,^FAIL tile scan_in: 1 wrong loads from [0-9]* ports: scan_in\[5\] reaches SDF[^ ]* [^ ]*/D$$)
	$(call scan_in_cone_case,scan_in_cone_top_tied_enable,$(SCAN_TOP_NETLIST),--top-netlist,^FAIL scan enable: 1 of [0-9]* pins: $(TOP) u_tile_[0-9]*/scan_en driven by constant 1.b0)
	$(call scan_in_cone_case,scan_in_cone_tile_inverted_enable,$(SCAN_TILE_NETLIST),--tile-netlist,^FAIL scan enable: [0-9]* of [0-9]* pins: $(TILE) [^ ]*/SE driven by port scan_en. inversions 1)
	@echo "scan_in_cone rejects a scan_in on a D pin, a tied tile scan_en and an inverted tile scan_en as expected"
