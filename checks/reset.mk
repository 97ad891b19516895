# FOUR-STATE RESET SIMULATION
RESET_DIR := $(BUILD)/checks/reset
RESET_BAD_RTL := rtl/pkx_drain.sv=tests/cases/reset_pkx_drain_tlast.sv

.PHONY: check-reset check-reset-fails
check-reset:
	checks/reset_sim.sh $(RESET_DIR)/rtl

# The same bench on a drain whose tlast register has no reset must fail on
# m_axis_tlast.
check-reset-fails:
	@mkdir -p $(RESET_DIR)
	@if checks/reset_sim.sh $(RESET_DIR)/bad $(RESET_BAD_RTL) > $(RESET_DIR)/bad.txt 2>&1; then \
	  cat $(RESET_DIR)/bad.txt; echo "the reset simulation passed a drain with no tlast reset"; exit 1; fi
	@grep -q '^FAIL m_axis_tlast unknown' $(RESET_DIR)/bad.txt \
	  || { cat $(RESET_DIR)/bad.txt; echo "the reset simulation failed, but not on m_axis_tlast"; exit 1; }
	@grep '^FAIL' $(RESET_DIR)/bad.txt
	@echo "the reset simulation rejects a drain with no tlast reset as expected"

# STATE READ TO WRITE-BACK
# The sign-off bench may not look inside pkx_top, so the checker is bound
# into every tile in an own Verilator build of the same bench. Every run of
# the bench must pass with the bound of 60 cycles, and the workload run must
# fail on a state read with the bound lowered to 3.
STATE_LATENCY_DIR := $(BUILD)/checks/state_latency
STATE_LATENCY_THREADS ?= 4
STATE_LATENCY_FILES := $(shell python3 -c 'import json; d = json.load(open("designs/pkx_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)
STATE_LATENCY_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/pkx_top.json"))["bench"]["plusargs"]))' 2>/dev/null)
STATE_LATENCY_BENCH := $(STATE_LATENCY_DIR)/obj/pkx_top_tb

$(STATE_LATENCY_BENCH): $(STATE_LATENCY_FILES) tb/pkx_state_latency_check.sv checks/clock_gate_cell.sv
	@test -n "$(STATE_LATENCY_FILES)" || { echo "no bench file list in designs/pkx_top.json"; exit 1; }
	@mkdir -p $(STATE_LATENCY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -j $(STATE_LATENCY_THREADS) --top-module pkx_top_tb -Mdir $(STATE_LATENCY_DIR)/obj -o pkx_top_tb \
	  checks/clock_gate_cell.sv $(STATE_LATENCY_FILES) tb/pkx_state_latency_check.sv > $(STATE_LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(STATE_LATENCY_DIR)/build.log; exit 1; }

.PHONY: check-state-latency check-state-latency-fails
check-state-latency: $(STATE_LATENCY_BENCH)
	@test -n "$(STATE_LATENCY_RUNS)" || { echo "no bench runs in designs/pkx_top.json"; exit 1; }
	@for run in $(STATE_LATENCY_RUNS); do \
	  log=$(STATE_LATENCY_DIR)/run_$${run#+}.log; \
	  timeout 300 $(STATE_LATENCY_BENCH) $${run//,/ } +period_ns=1 > $$log 2>&1 \
	    && ! grep -q '^BENCH FAIL' $$log && grep -q '^BENCH PASS' $$log \
	    || { grep '^BENCH FAIL' $$log || tail -n 20 $$log; echo "FAIL $$run"; exit 1; }; \
	  grep -q 'state read to write-back in' $$log || { echo "FAIL $$run: no state read was checked"; exit 1; }; \
	  echo "PASS $$run, largest state read to write-back $$(grep -o 'write-back in [0-9]*' $$log | awk '{print $$3}' | sort -n | tail -n 1) cycles"; \
	done

check-state-latency-fails: $(STATE_LATENCY_BENCH)
	@if timeout 300 $(STATE_LATENCY_BENCH) +test=workload +period_ns=1 +state_latency_bound=3 > $(STATE_LATENCY_DIR)/bound3.log 2>&1 \
	  && ! grep -q '^BENCH FAIL' $(STATE_LATENCY_DIR)/bound3.log; then \
	  echo "the bench passed with a 3-cycle state bound"; exit 1; fi
	@grep -q '^BENCH FAIL state read of group .* has no write-back within 3 cycles' $(STATE_LATENCY_DIR)/bound3.log \
	  || { tail -n 20 $(STATE_LATENCY_DIR)/bound3.log; echo "the bench failed, but not on the state bound"; exit 1; }
	@grep '^BENCH FAIL' $(STATE_LATENCY_DIR)/bound3.log
	@echo "the bench rejects a 3-cycle state bound as expected"
