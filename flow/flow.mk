# =============================================================================
# flow.mk : flow targets of lhotse_sbuf, for the top Makefile
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= 8

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/lhotse_sbuf/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/lhotse_sbuf/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place place-image floorplan-check cts route final flow-clean

synth:
	$(ORFS) synth
	FLOW_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit \
	  -log $(FLOW_REPORTS)/synth_cells.log $(FLOW_DIR)/scripts/cell_report.tcl

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit \
	  -log $(FLOW_REPORTS)/place_cells.log $(FLOW_DIR)/scripts/cell_report.tcl

place-image:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_REPORTS)/3_place.def \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/write_def.tcl
	FLOW_DEF=$(FLOW_REPORTS)/3_place.def FLOW_IMAGE=$(FLOW_REPORTS)/3_place.png \
	  klayout -b -r $(FLOW_DIR)/scripts/place_image.py

floorplan-check:
	$(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

cts route final:
	@echo "flow.mk: stage $@ is not in the flow yet" >&2
	@exit 1

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/lhotse_sbuf/$(FLOW_VARIANT)
