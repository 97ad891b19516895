# TILE BENCH
# tb/pkx_tile_tb.sv runs in the sign-off as an extra bench of pkx_tile. In
# an own Verilator build it must pass on the RTL and fail on a multiplier
# whose amplitude floor misses the code that rounds to 0, a window that
# only the tile's own ports can carry.
TILE_BENCH_DIR := $(BUILD)/checks/tile_bench
TILE_BENCH_THREADS ?= 4
TILE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pkx_tile.json"))["files"]))' 2>/dev/null)
TILE_BENCH_FLOOR_RTL := $(TILE_BENCH_DIR)/floor/pkx_lane_multiplier.sv
TILE_BENCH_RUN := +test=windows +period_ns=1

# Arguments: folder, RTL files.
define tile_bench_build
	@test -n "$(TILE_BENCH_FILES)" || { echo "no file list in designs/pkx_tile.json"; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(TILE_BENCH_THREADS) --top-module pkx_tile_tb -Mdir $(1)/obj -o pkx_tile_tb \
	  checks/clock_gate_cell.sv $(2) tb/pkx_tile_tb.sv > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(TILE_BENCH_DIR)/rtl/obj/pkx_tile_tb: $(TILE_BENCH_FILES) tb/pkx_tile_tb.sv checks/clock_gate_cell.sv
	$(call tile_bench_build,$(TILE_BENCH_DIR)/rtl,$(TILE_BENCH_FILES))

$(TILE_BENCH_FLOOR_RTL): rtl/pkx_lane_multiplier.sv tests/cases/tile_amplitude_floor.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/tile_amplitude_floor.sed $< > $@
	@if cmp -s $< $@; then rm -f $@; echo "tile_amplitude_floor.sed changed nothing"; exit 1; fi

$(TILE_BENCH_DIR)/floor/obj/pkx_tile_tb: $(TILE_BENCH_FILES) $(TILE_BENCH_FLOOR_RTL) tb/pkx_tile_tb.sv checks/clock_gate_cell.sv
	$(call tile_bench_build,$(TILE_BENCH_DIR)/floor,$(patsubst rtl/pkx_lane_multiplier.sv,$(TILE_BENCH_FLOOR_RTL),$(TILE_BENCH_FILES)))

.PHONY: check-tile-bench check-tile-bench-fails
check-tile-bench: $(TILE_BENCH_DIR)/rtl/obj/pkx_tile_tb tests/cases/tile_windows.hex tests/cases/tile_words.hex
	@timeout 60 $< $(TILE_BENCH_RUN) > $(TILE_BENCH_DIR)/rtl.log 2>&1 \
	  && ! grep -q '^BENCH FAIL' $(TILE_BENCH_DIR)/rtl.log && grep -q '^BENCH PASS' $(TILE_BENCH_DIR)/rtl.log \
	  || { tail -n 20 $(TILE_BENCH_DIR)/rtl.log; echo "FAIL the tile bench on the RTL"; exit 1; }
	@grep 'writes and .* reads checked' $(TILE_BENCH_DIR)/rtl.log
	@echo "PASS the tile bench on the RTL"

check-tile-bench-fails: $(TILE_BENCH_DIR)/floor/obj/pkx_tile_tb tests/cases/tile_windows.hex tests/cases/tile_words.hex
	@if timeout 60 $< $(TILE_BENCH_RUN) > $(TILE_BENCH_DIR)/floor.log 2>&1 && ! grep -q '^BENCH FAIL' $(TILE_BENCH_DIR)/floor.log; then \
	  tail -n 5 $(TILE_BENCH_DIR)/floor.log; echo "the tile bench passed a multiplier without the zero amplitude floor"; exit 1; fi
	@grep -Eq '^BENCH FAIL window .* expected [0-9a-f]{4}01[0-9a-f]{2} .*got 00000000' $(TILE_BENCH_DIR)/floor.log \
	  || { tail -n 5 $(TILE_BENCH_DIR)/floor.log; echo "the tile bench failed, but not on an amplitude floor of 1"; exit 1; }
	@grep '^BENCH FAIL' $(TILE_BENCH_DIR)/floor.log
	@echo "the tile bench rejects a multiplier without the zero amplitude floor as expected"
