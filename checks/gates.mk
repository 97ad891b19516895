# CLOCK GATES
# The gated clocks reach no port, so the sign-off benches can't see a gate
# that passes an edge too many or too few. The checkers of
# tb/pkx_gate_check.sv are bound into every clock-gate wrapper, lane and
# line buffer in own Verilator builds of the top bench and the tile bench.
# Every run must pass, and each bad gate from tests/cases/ must fail on the
# rule that it breaks.
GATE_DIR := $(BUILD)/checks/gates
GATE_THREADS ?= 3
GATE_CHECKER := tb/pkx_gate_check_pkg.sv tb/pkx_gate_check.sv
GATE_TOP_FILES := $(shell python3 -c 'import json; d = json.load(open("designs/pkx_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
GATE_TOP_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/pkx_top.json"))["bench"]["plusargs"]))' 2>/dev/null)
GATE_TILE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pkx_tile.json"))["files"] + ["tb/pkx_tile_tb.sv"]))' 2>/dev/null)

# Arguments: folder, top module, RTL and bench files.
define gate_build
	@test -n "$(3)" || { echo "no file list in designs/"; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(GATE_THREADS) --top-module $(2) -Mdir $(1)/obj -o $(2) \
	  checks/clock_gate_cell.sv tb/pkx_gate_check_pkg.sv $(3) tb/pkx_gate_check.sv > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Arguments: log, then the sites whose line must show every gate blocked and in reset at least once.
define gate_judge
	grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) \
	  || { grep '^BENCH FAIL' -A 1 $(1) || tail -n 20 $(1); echo "FAIL $(1)"; exit 1; }; \
	for site in $(2); do \
	  grep -Eq "^GATE CHECK $${site//_/ }: [1-9][0-9]* gates, .*blocked \(at least [1-9][0-9]* a gate\), .*reset \(at least [1-9]" $(1) \
	    || { grep '^GATE CHECK' $(1); echo "FAIL $(1): the $${site//_/ } gates were not each seen blocked and in reset"; exit 1; }; \
	done
endef

# Arguments: fault, RTL file, sed script.
define gate_fault_copy
$(GATE_DIR)/$(1)/$(notdir $(2)): $(2) $(3)
	@mkdir -p $$(@D)
	@sed -f $(3) $$< > $$@
	@if cmp -s $$< $$@; then rm -f $$@; echo "$(3) changed nothing"; exit 1; fi
endef

$(eval $(call gate_fault_copy,reset_term,rtl/pkx_clock_gate.sv,tests/cases/gate_reset_term.sed))
$(eval $(call gate_fault_copy,lane_scan_enable,rtl/pkx_lane.sv,tests/cases/gate_lane_scan_enable.sed))
$(eval $(call gate_fault_copy,lane_held_open,rtl/pkx_lane.sv,tests/cases/gate_lane_held_open.sed))
$(eval $(call gate_fault_copy,read_data_open,rtl/pkx_line_buffer.sv,tests/cases/gate_read_data_open.sed))

$(GATE_DIR)/top/obj/pkx_top_tb: $(GATE_TOP_FILES) $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/top,pkx_top_tb,$(GATE_TOP_FILES))

$(GATE_DIR)/tile/obj/pkx_tile_tb: $(GATE_TILE_FILES) $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/tile,pkx_tile_tb,$(GATE_TILE_FILES))

$(GATE_DIR)/reset_term/obj/pkx_tile_tb: $(GATE_TILE_FILES) $(GATE_DIR)/reset_term/pkx_clock_gate.sv $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/reset_term,pkx_tile_tb,$(patsubst rtl/pkx_clock_gate.sv,$(GATE_DIR)/reset_term/pkx_clock_gate.sv,$(GATE_TILE_FILES)))

$(GATE_DIR)/lane_scan_enable/obj/pkx_tile_tb: $(GATE_TILE_FILES) $(GATE_DIR)/lane_scan_enable/pkx_lane.sv $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/lane_scan_enable,pkx_tile_tb,$(patsubst rtl/pkx_lane.sv,$(GATE_DIR)/lane_scan_enable/pkx_lane.sv,$(GATE_TILE_FILES)))

$(GATE_DIR)/lane_held_open/obj/pkx_tile_tb: $(GATE_TILE_FILES) $(GATE_DIR)/lane_held_open/pkx_lane.sv $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/lane_held_open,pkx_tile_tb,$(patsubst rtl/pkx_lane.sv,$(GATE_DIR)/lane_held_open/pkx_lane.sv,$(GATE_TILE_FILES)))

$(GATE_DIR)/read_data_open/obj/pkx_top_tb: $(GATE_TOP_FILES) $(GATE_DIR)/read_data_open/pkx_line_buffer.sv $(GATE_CHECKER) checks/clock_gate_cell.sv
	$(call gate_build,$(GATE_DIR)/read_data_open,pkx_top_tb,$(patsubst rtl/pkx_line_buffer.sv,$(GATE_DIR)/read_data_open/pkx_line_buffer.sv,$(GATE_TOP_FILES)))

.PHONY: check-clock-gates check-clock-gates-fails
check-clock-gates: $(GATE_DIR)/top/obj/pkx_top_tb $(GATE_DIR)/tile/obj/pkx_tile_tb
	@test -n "$(GATE_TOP_RUNS)" || { echo "no bench runs in designs/pkx_top.json"; exit 1; }
	@for run in $(GATE_TOP_RUNS); do \
	  log=$(GATE_DIR)/top/run_$${run#+}.log; \
	  timeout 300 $(GATE_DIR)/top/obj/pkx_top_tb $${run//,/ } +period_ns=1 > $$log 2>&1 || true; \
	  $(call gate_judge,$$log,wrapper lane read_data); \
	  echo "PASS $$run: $$(grep '^GATE CHECK' $$log | sed 's/^GATE CHECK //' | paste -sd ';' - | sed 's/;/; /g')"; \
	done
	@log=$(GATE_DIR)/tile/run_test=windows.log; \
	timeout 60 $(GATE_DIR)/tile/obj/pkx_tile_tb +test=windows +period_ns=1 > $$log 2>&1 || true; \
	$(call gate_judge,$$log,wrapper lane); \
	echo "PASS tile +test=windows: $$(grep '^GATE CHECK' $$log | sed 's/^GATE CHECK //' | paste -sd ';' - | sed 's/;/; /g')"

# Arguments: bench, plusargs, log, expected failure, what the fault is.
gate_expect_fail = timeout 300 $(1) $(2) +period_ns=1 > $(3) 2>&1 || true; \
  if ! grep -q '^BENCH FAIL' $(3); then tail -n 5 $(3); echo "the gate checkers passed $(5)"; exit 1; fi; \
  grep -Eq '^BENCH FAIL $(4)' $(3) || { grep '^BENCH FAIL' $(3); echo "the bench failed on $(5), but not with '$(4)'"; exit 1; }; \
  echo "rejected $(5): $$(grep '^BENCH FAIL' $(3))"

check-clock-gates-fails: $(GATE_DIR)/reset_term/obj/pkx_tile_tb $(GATE_DIR)/lane_scan_enable/obj/pkx_tile_tb \
  $(GATE_DIR)/lane_held_open/obj/pkx_tile_tb $(GATE_DIR)/read_data_open/obj/pkx_top_tb
	@$(call gate_expect_fail,$(GATE_DIR)/reset_term/obj/pkx_tile_tb,+test=windows,$(GATE_DIR)/reset_term/run.log,(wrapper|lane) gate blocked an edge that it must pass,gate wrappers without the reset term)
	@$(call gate_expect_fail,$(GATE_DIR)/lane_scan_enable/obj/pkx_tile_tb,+test=windows,$(GATE_DIR)/lane_scan_enable/run.log,lane gate passed an edge that it must block,lane gates with the test enable tied high)
	@$(call gate_expect_fail,$(GATE_DIR)/lane_held_open/obj/pkx_tile_tb,+test=windows,$(GATE_DIR)/lane_held_open/run.log,lane gate passed an edge that it must block,lane gates held open by the reciprocal term)
	@$(call gate_expect_fail,$(GATE_DIR)/read_data_open/obj/pkx_top_tb,+test=registers,$(GATE_DIR)/read_data_open/run.log,read data gate passed an edge that it must block,read data registers that load at every edge)
	@echo "the gate checkers reject each bad gate as expected"

# RECIPROCAL SWEEP
# pkx_reciprocal against the specification at every D that the lane can
# carry. A copy with the Booth negation bit of its product inverted
# differs from it at a few D, and where a window can give such a D, both
# values through pkx_lane_multiplier must give the same result at every
# slope. A copy with a higher negation bit inverted must change results.
SWEEP_DIR := $(BUILD)/checks/reciprocal_sweep
SWEEP_THREADS ?= 3
SWEEP_FILES := rtl/pkx_pkg.sv rtl/pkx_lane_pkg.sv rtl/pkx_lane_multiplier.sv tb/pkx_reciprocal_sweep_tb.sv

# Arguments: folder, reciprocal file.
define sweep_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(SWEEP_THREADS) --top-module pkx_reciprocal_sweep_tb -Mdir $(1)/obj -o pkx_reciprocal_sweep_tb \
	  rtl/pkx_pkg.sv rtl/pkx_lane_pkg.sv $(2) rtl/pkx_lane_multiplier.sv tb/pkx_reciprocal_sweep_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(SWEEP_DIR)/%/pkx_reciprocal.sv: rtl/pkx_reciprocal.sv tests/cases/reciprocal_%.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/reciprocal_$*.sed $< > $@
	@if cmp -s $< $@; then rm -f $@; echo "tests/cases/reciprocal_$*.sed changed nothing"; exit 1; fi

$(SWEEP_DIR)/rtl/obj/pkx_reciprocal_sweep_tb: rtl/pkx_reciprocal.sv $(SWEEP_FILES)
	$(call sweep_build,$(SWEEP_DIR)/rtl,rtl/pkx_reciprocal.sv)

$(SWEEP_DIR)/%/obj/pkx_reciprocal_sweep_tb: $(SWEEP_DIR)/%/pkx_reciprocal.sv $(SWEEP_FILES)
	$(call sweep_build,$(SWEEP_DIR)/$*,$<)

.PHONY: check-reciprocal-sweep check-reciprocal-sweep-fails
check-reciprocal-sweep: $(SWEEP_DIR)/rtl/obj/pkx_reciprocal_sweep_tb $(SWEEP_DIR)/negation_bit/obj/pkx_reciprocal_sweep_tb
	@timeout 120 $(SWEEP_DIR)/rtl/obj/pkx_reciprocal_sweep_tb > $(SWEEP_DIR)/rtl.log 2>&1 || true
	@grep -q '^BENCH PASS' $(SWEEP_DIR)/rtl.log && ! grep -q '^BENCH FAIL' $(SWEEP_DIR)/rtl.log \
	  && grep -Eq '^SWEEP [1-9][0-9]* values of D, .* 0 differ' $(SWEEP_DIR)/rtl.log \
	  || { tail -n 20 $(SWEEP_DIR)/rtl.log; echo "FAIL the reciprocal against the specification"; exit 1; }
	@grep '^SWEEP' $(SWEEP_DIR)/rtl.log
	@timeout 120 $(SWEEP_DIR)/negation_bit/obj/pkx_reciprocal_sweep_tb > $(SWEEP_DIR)/negation_bit.log 2>&1 || true
	@grep -Eq '^WINDOWS [0-9]+ windows .* 0 change their result' $(SWEEP_DIR)/negation_bit.log \
	  || { grep -E '^(SWEEP|WINDOWS|D )' $(SWEEP_DIR)/negation_bit.log || tail -n 20 $(SWEEP_DIR)/negation_bit.log; \
	       echo "FAIL the inverted negation bit changes a lane result"; exit 1; }
	@grep -E '^(SWEEP|WINDOWS)' $(SWEEP_DIR)/negation_bit.log
	@echo "PASS the reciprocal equals the specification, and the inverted negation bit changes no lane result"

check-reciprocal-sweep-fails: $(SWEEP_DIR)/negation_bit/obj/pkx_reciprocal_sweep_tb $(SWEEP_DIR)/negation_bit_2/obj/pkx_reciprocal_sweep_tb
	@timeout 120 $(SWEEP_DIR)/negation_bit/obj/pkx_reciprocal_sweep_tb > $(SWEEP_DIR)/negation_bit.log 2>&1 || true
	@grep -Eq '^BENCH FAIL [1-9][0-9]* of [0-9]+ reciprocals differ from the specification' $(SWEEP_DIR)/negation_bit.log \
	  || { tail -n 5 $(SWEEP_DIR)/negation_bit.log; echo "the sweep passed a reciprocal with its negation bit inverted"; exit 1; }
	@grep '^BENCH FAIL' $(SWEEP_DIR)/negation_bit.log
	@timeout 120 $(SWEEP_DIR)/negation_bit_2/obj/pkx_reciprocal_sweep_tb > $(SWEEP_DIR)/negation_bit_2.log 2>&1 || true
	@grep -Eq '^BENCH FAIL [1-9][0-9]* of [0-9]+ reciprocals differ from the specification' $(SWEEP_DIR)/negation_bit_2.log \
	  && grep -Eq '^WINDOWS [0-9]+ windows .* [1-9][0-9]* change their result' $(SWEEP_DIR)/negation_bit_2.log \
	  || { grep -E '^(SWEEP|WINDOWS|BENCH)' $(SWEEP_DIR)/negation_bit_2.log || tail -n 5 $(SWEEP_DIR)/negation_bit_2.log; \
	       echo "the sweep passed a reciprocal whose negation bit 2 is inverted, or saw no result change"; exit 1; }
	@grep -E '^(BENCH FAIL|WINDOWS)' $(SWEEP_DIR)/negation_bit_2.log
	@echo "the sweep rejects both reciprocals, and the window compare sees the second one's results change, as expected"
