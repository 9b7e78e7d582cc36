# Testbench build and runs

BENCH_DIR ?= build/tb
BENCH_JOBS ?= 4
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_RTL := $(shell jq -r '.files[]' design.json)
BENCH_SOURCES := $(shell jq -r '.bench.files[]' design.json)
BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_MACROS := sim/fakeram7_64x256.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: test test-one test-skew bench-build

bench-build: $(BENCH_BIN)

# Build the bench as sign-off does, with the macro model beside the RTL
$(BENCH_BIN): design.json $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run one plusargs entry and judge it by its last line and its error lines
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
	log=$(or $(3),$(BENCH_DIR))/$$name.log; \
	start=$$(date +%s%N); \
	$(or $(2),$(BENCH_BIN)) $(1) +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	code=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	last=$$(grep -v '^- ' $$log | grep -v '^%Warning' | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' -e 'Assertion failed' $$log; then \
	  printf 'PASS  %-28s %6s s\n' "$$name" "$$seconds"; \
	else \
	  printf 'FAIL  %-28s %6s s  (%s)\n' "$$name" "$$seconds" "$$log"; \
	  grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' $$log; \
	  status=1; \
	fi
endef

# Build the reset skew wrapper around the bench. It reaches inside the design to hold one handshake flop, so it
# stays out of sign-off, whose mutants do not keep the design's hierarchy, and runs here and in CI.
SKEW_TOP := vgu_reset_skew_tb
SKEW_BIN := $(BENCH_DIR)/skew/V$(SKEW_TOP)
SKEW_RUNS := "+test=ahb_reset +part=3 +skew +seed=11" "+test=ahb_reset +part=3 +skew +seed=12"

$(SKEW_BIN): design.json $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) tb/$(SKEW_TOP).sv
	@mkdir -p $(BENCH_DIR)/skew
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SKEW_TOP) -Mdir $(BENCH_DIR)/skew -o V$(SKEW_TOP) \
	  $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) tb/$(SKEW_TOP).sv > $(BENCH_DIR)/skew/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/skew/build.log; exit 1)

test: $(BENCH_BIN)
	@status=0; \
	jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/plusargs.txt; \
	while read -r args; do \
	  $(call bench_run,$$args); \
	done < $(BENCH_DIR)/plusargs.txt; \
	$(MAKE) --no-print-directory test-skew || status=1; \
	exit $$status

test-skew: $(SKEW_BIN)
	@status=0; \
	for args in $(SKEW_RUNS); do \
	  $(call bench_run,$$args,$(SKEW_BIN),$(BENCH_DIR)/skew); \
	done; \
	exit $$status

test-one: $(BENCH_BIN)
	@status=0; \
	$(call bench_run,$(TEST)); \
	exit $$status
