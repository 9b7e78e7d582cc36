# Kalmia-VGU build

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/vgu.toml
THREADS ?= 8

include $(wildcard mk/*.mk)

.PHONY: all ci signoff-function signoff-early signoff

# Build every result from committed files
all: test place check-floorplan four-state-checks signoff-early

# Run what CI runs
ci: place signoff-function test-skew check-floorplan scan-shift four-state-checks signoff-early

# Check the lock, design description, bench, coverage, mutants and the goals. The die area among the goals comes
# from the placement check, so that reads the placed database.
signoff-function: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D layout=3_place --out $(BUILD)/signoff/function

# Check constraints and taps on the placed database
signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# Build to GDS, then run the whole sign-off and the project's own checks on the final design. Every check runs,
# and the target fails at the end if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff/vgu
SIGNOFF_FILL_OUT := $(BUILD)/signoff/vgu-fill
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
signoff:
	$(MAKE) --no-print-directory final
	@status=0; \
	for step in "$(MAKE) --no-print-directory bumps" \
	            "$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record)" \
	            "$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only power,ir -D power_window=fill --out $(SIGNOFF_FILL_OUT)" \
	            "$(MAKE) --no-print-directory check-final" \
	            "$(MAKE) --no-print-directory scan-shift NETLIST=$(FINAL_NETLIST) CHAINS=$(FLOW_RESULTS)/vgu_scan_chains.txt" \
	            "scripts/reset_check.sh $(FINAL_NETLIST)" \
	            "scripts/isolation_check.sh $(FINAL_NETLIST)" \
	            "$(MAKE) --no-print-directory upf-check" \
	            "$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(SIGNOFF_OUT)" \
	            "$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(SIGNOFF_FILL_OUT) IR_MAPS=$(BUILD)/ir-fill"; do \
	  echo "signoff: $$step"; \
	  $$step || { echo "signoff: FAILED $$step"; status=1; }; \
	done; \
	exit $$status
