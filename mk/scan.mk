# Scan shift simulation in Icarus

# NETLIST=rtl means the RTL to the four-state checks, so the shift falls back to the placed database
SCAN_NETLIST = $(if $(filter-out rtl,$(NETLIST)),$(NETLIST),$(PLACED_ODB))

.PHONY: scan-shift

# Shift through every chain of a database or netlist (NETLIST=path, CHAINS=path, beside it by default)
scan-shift: $(if $(filter-out rtl,$(NETLIST)),,$(PLACED_ODB))
	scripts/scan_shift.sh $(SCAN_NETLIST) $(CHAINS)
