# ECO ROUTE REFUSALS
# The three route checks of pkx::eco_finish (flow/eco/eco.tcl) must each
# refuse a bad input on the routed tile: router violations around a cell
# moved with its wires kept, a rerouted net without wire, and antenna
# violations under rules that the session adds. The database is read and
# never written, and a missing one fails, since none is rebuilt here.
# ECO_ROUTE_BAD_DRC names another report for the moved cell's reading, for
# example the run's own report on the unchanged box
# (build/checks/eco_route/clean.drc.rpt), which must make the check fail.
ECO_ROUTE_DIR := $(BUILD)/checks/eco_route
ECO_ROUTE_DB ?= $(TILE_DIR)/6_final.odb
ECO_ROUTE_THREADS ?= 2
ECO_ROUTE_BAD_DRC ?=

.PHONY: check-eco-route-fails
check-eco-route-fails:
	@mkdir -p $(ECO_ROUTE_DIR)
	@start=$$(date +%s); \
	BLOCK=$(TILE) BLOCK_DIR=$(ECO_ROUTE_DIR) NUM_THREADS=$(ECO_ROUTE_THREADS) ECO_DB=$(ECO_ROUTE_DB) \
	  ECO_ROUTE_BAD_DRC=$(ECO_ROUTE_BAD_DRC) openroad -no_init -no_splash -exit -threads $(ECO_ROUTE_THREADS) \
	  checks/eco_route_fails.tcl > $(ECO_ROUTE_DIR)/eco_route_fails.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL|NOTE|ERROR|Error)' $(ECO_ROUTE_DIR)/eco_route_fails.log || true; \
	echo "check-eco-route-fails took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "check-eco-route-fails failed, see $(ECO_ROUTE_DIR)/eco_route_fails.log"; exit 1; fi
