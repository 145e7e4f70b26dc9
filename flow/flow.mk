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
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/lhotse_sbuf/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place place-image floorplan-check cts cts-from-place cts-report \
        route route-from-cts route-from-grt eco eco-from-route hold-report final final-from-route final-image views handoff-manifest flow-clean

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

# The top-level tracks are counted on a LEF abstract written from the placed
# database by the same script as the hand-off view.
floorplan-check:
	rm -f $(FLOW_RESULTS)/3_place.lef
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_LEF=$(FLOW_RESULTS)/3_place.lef \
	  openroad -no_init -no_splash -exit -log $(FLOW_REPORTS)/3_place_abstract.log \
	  $(FLOW_DIR)/scripts/abstract.tcl
	$(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb --lef $(FLOW_RESULTS)/3_place.lef

# -----------------------------------------------------------------------------
# Clock tree, routing and final layout
# -----------------------------------------------------------------------------
# Each stage also has a target that starts from the database already saved by
# the stage before it, without checking sources or earlier stages.
FLOW_CHECKS = $(FLOW_ROOT)/scripts

# A tree that misses its insertion or skew target is reported, and the flow
# goes on to routing.
cts: place
	$(ORFS) cts
	-$(MAKE) -f $(FLOW_DIR)/flow.mk cts-report

cts-from-place:
	$(ORFS) do-cts
	-$(MAKE) -f $(FLOW_DIR)/flow.mk cts-report

cts-report:
	cd $(FLOW_ROOT) && ODB=$(FLOW_RESULTS)/4_cts.odb timeout 1800 \
	  openroad -no_init -no_splash -exit -log $(FLOW_REPORTS)/4_cts_clock.log \
	  $(FLOW_CHECKS)/clock_tree_report.tcl > /dev/null; \
	  status=$$?; grep -E "^(note|FIGURE|PASS|FAIL)" $(FLOW_REPORTS)/4_cts_clock.log; exit $$status

# Detailed routing runs on more threads than the other stages (about 20 GB
# at 8 threads); the thread count of each stage is fixed, so runs repeat.
FLOW_ROUTE_CORES ?= 14
ORFS_ROUTE = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(FLOW_ROUTE_CORES),$(ORFS))

route: cts
	$(MAKE) -f $(FLOW_DIR)/flow.mk route-from-cts

route-from-cts:
	$(ORFS) do-5_1_grt
	$(MAKE) -f $(FLOW_DIR)/flow.mk route-from-grt

route-from-grt:
	rm -f $(FLOW_RESULTS)/5_route_pre_eco.odb $(FLOW_RESULTS)/5_route_pre_eco.sdc
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the routed database (flow/scripts/eco_hold.tcl). It starts from
# the database as detailed routing left it, saved as 5_route_pre_eco.odb,
# and writes 5_route.odb again.
eco: route
	$(MAKE) -f $(FLOW_DIR)/flow.mk eco-from-route

# The stage has ECO_TIMEOUT minutes an attempt. If its detailed route stops
# with DRT-1231 (a pin without an access point, on a cell that the repair
# did not touch: run F6, trials e13 to e16), the cells named are written to
# eco_reroute.txt, and the stage runs again with every signal net of those
# cells routed again as well (flow/scripts/eco_hold.tcl), up to
# ECO_ATTEMPTS times. If it still fails or runs out of time, the routed
# database is restored with the threshold swaps of the stage's first step
# (5_route_swapped.odb), or as detailed routing left it if the stage ended
# before them; the failure is logged, and the misses go to sign-off.
ECO_TIMEOUT ?= 60
ECO_ATTEMPTS ?= 3

eco-from-route:
	rm -f $(FLOW_RESULTS)/eco_reroute.txt $(FLOW_REPORTS)/eco_failed.txt
	status=1; \
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  if timeout $(ECO_TIMEOUT)m $(ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_hold.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco ECO_SDC_FILE=$(FLOW_DIR)/constraints/lhotse_sbuf.sdc \
	       ECO_REROUTE_FILE=$(FLOW_RESULTS)/eco_reroute.txt; then status=0; break; fi; \
	  cp $(FLOW_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_4_eco_attempt$$attempt.log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/5_4_eco.log); \
	  if [ -z "$$pins" ]; then break; fi; \
	  for pin in $$pins; do echo "$${pin%/*}" >> $(FLOW_RESULTS)/eco_reroute.txt; done; \
	  echo "ECO attempt $$attempt stopped with DRT-1231 on: $$pins"; \
	done; \
	if [ $$status != 0 ]; then \
	  if [ -e $(FLOW_RESULTS)/5_route_swapped.odb ]; then kept=swapped; else kept=pre_eco; fi; \
	  echo "ECO stage failed or timed out: routed database kept (5_route_$$kept)" \
	    | tee $(FLOW_REPORTS)/eco_failed.txt; \
	  cp $(FLOW_RESULTS)/5_route_$$kept.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_route_$$kept.sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi
	test -e $(FLOW_RESULTS)/5_route.odb
	-$(MAKE) -f $(FLOW_DIR)/flow.mk hold-report

hold-report:
	for stage in 4_cts 5_1_grt 5_route_pre_eco 5_route; do \
	  test -e $(FLOW_RESULTS)/$$stage.odb || continue; \
	  ODB=$(FLOW_RESULTS)/$$stage.odb openroad -no_init -no_splash -exit \
	    $(FLOW_CHECKS)/hold_buffer_report.tcl | grep -v '^\[INFO'; \
	done | tee $(FLOW_REPORTS)/hold_buffers.txt

final: eco
	$(ORFS) finish
	$(MAKE) -f $(FLOW_DIR)/flow.mk final-image

final-from-route:
	$(ORFS) do-finish do-gds
	$(MAKE) -f $(FLOW_DIR)/flow.mk final-image

final-image:
	FLOW_GDS=$(FLOW_RESULTS)/6_final.gds FLOW_IMAGE=$(FLOW_REPORTS)/final.png \
	  klayout -b -r $(FLOW_DIR)/scripts/final_image.py

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One openroad session for each Liberty corner, since with several corners
# loaded every view takes the slow clock-to-output. The three run side by side.
# The SDC of each mode is written for each SPEF corner from the flow's, with
# the register that at_mean_arrival picks on the routed macro named in place
# of the sign-off helper, which the integrator does not have.
HANDOFF = $(FLOW_ROOT)/build/handoff

views: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	FLOW_ODB=$(FLOW_RESULTS)/6_final.odb FLOW_LEF=$(HANDOFF)/lhotse_sbuf.lef \
	  openroad -no_init -no_splash -exit -log $(FLOW_REPORTS)/abstract.log \
	  $(FLOW_DIR)/scripts/abstract.tcl
	pids=""; \
	for corner in SS TT FF; do \
	  (cd $(FLOW_ROOT) && CORNER=$$corner ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW=$(HANDOFF)/lhotse_sbuf_$$corner.lib timeout 3600 \
	    openroad -no_init -no_splash -threads 1 -exit $(FLOW_CHECKS)/write_liberty_view.tcl \
	    > $(FLOW_REPORTS)/liberty_view_$$corner.log 2>&1) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(FLOW_REPORTS)/liberty_view_*.log; exit $$status
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/lhotse_sbuf.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/lhotse_sbuf.v
	rm -f $(HANDOFF)/lhotse_sbuf.spef
	cd $(FLOW_ROOT) && ODB=$(FLOW_RESULTS)/6_final.odb SPEF_DIR=$(HANDOFF) SPEF_CORNERS="SS FF" \
	  openroad -no_init -no_splash -threads 1 -exit -log $(FLOW_REPORTS)/write_spef.log \
	  $(FLOW_CHECKS)/write_spef.tcl
	cd $(FLOW_ROOT) && python3 scripts/scan_chains.py $(FLOW_RESULTS)/6_final.v \
	  --description $(HANDOFF)/scan_chains.txt
	rm -f $(HANDOFF)/lhotse_sbuf.sdc $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/lhotse_sbuf_*_*.sdc
	for mode in func shift; do for corner in SS FF; do \
	  (cd $(FLOW_ROOT) && MODE=$$mode CORNER=$$corner ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF=$(HANDOFF) \
	    SPEF=$(HANDOFF)/lhotse_sbuf_$$corner.spef openroad -no_init -no_splash -threads 1 -exit \
	    -log $(FLOW_REPORTS)/handoff_sdc_$${mode}_$$corner.log $(FLOW_CHECKS)/write_handoff_sdc.tcl) || exit 1; \
	done; done
	cp $(FLOW_DIR)/pins/lhotse_sbuf.pins $(HANDOFF)/

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/lhotse_sbuf/$(FLOW_VARIANT)

# The manifest lists the sign-off reports too, so it is written after the
# sign-off run (Makefile, target signoff).
handoff-manifest:
	mkdir -p $(HANDOFF)/signoff/checks
	cp $(FLOW_ROOT)/build/signoff/lhotse_sbuf/report.json $(HANDOFF)/signoff/
	cp $(FLOW_ROOT)/build/checks/*.log $(HANDOFF)/signoff/checks/
	cd $(FLOW_ROOT) && python3 scripts/handoff_manifest.py $(HANDOFF)
