# Bumps and IR maps

BUMPS_DATABASE ?= $(FLOORPLAN_ODB)
BUMPS_WORK ?= $(BUILD)/power
BUMPS_COMMITTED := signoff/vgu_bumps.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/vgu
IR_MAPS ?= $(BUILD)/ir

.PHONY: bumps ir-maps

# Place the bumps on the floorplan's grid and hold the committed feed points to them. UPDATE=1 takes the new
# ones in place of the committed file.
bumps: $(BUMPS_DATABASE)
	@mkdir -p $(BUMPS_WORK)
	@echo "power: bumps on $(BUMPS_DATABASE)"
	VGU_DATABASE=$(BUMPS_DATABASE) VGU_BUMPS_FILE=$(BUMPS_WORK)/vgu_bumps.toml \
	  openroad -no_splash -threads 4 -exit flow/bumps.tcl
	@if [ -n "$(UPDATE)" ]; then \
	  cp $(BUMPS_WORK)/vgu_bumps.toml $(BUMPS_COMMITTED); \
	  echo "power: $(BUMPS_COMMITTED) updated from the floorplan"; \
	elif diff -u $(BUMPS_COMMITTED) $(BUMPS_WORK)/vgu_bumps.toml; then \
	  echo "power: $(BUMPS_COMMITTED) matches the floorplan"; \
	else \
	  echo "power: $(BUMPS_COMMITTED) does not match the floorplan's bumps; check the change and run make bumps UPDATE=1"; \
	  exit 1; \
	fi

# Draw the static drop of each supply from a sign-off run. Give IR_SUPPLY in volts to take the percentages
# from the corner's supply rather than the highest voltage in the files.
ir-maps:
	@echo "power: IR maps of $(SIGNOFF_OUT)"
	python3 scripts/ir_maps.py --out $(IR_MAPS) $(if $(IR_SUPPLY),--supply $(IR_SUPPLY)) $(SIGNOFF_OUT)/ir
