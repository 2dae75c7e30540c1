# Physical flow of cuesta_iq: Yosys synthesis, then OpenROAD stages that each
# restart from the database that the one before saved.

FLOW_BUILD := build/cuesta_iq
FLOW_LOGS := $(FLOW_BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

export DESIGN := cuesta_iq
export BUILD_DIR := $(FLOW_BUILD)
export PLATFORM_DIR
export THREADS := 8
# Stages through placement time setup at SS only. The hold and power
# corners (FF, TT) join from the clock tree on.
export CORNERS := SS
export CLOCK_PERIOD := 1176
export RTL_FILES := $(shell jq -r '.files[]' design.json)

FLOW_SDC := $(wildcard flow/sdc/*.sdc)
FLOW_SETUP := flow/setup.tcl $(FLOW_SDC) $(FLOW_BUILD)/lib/.prepared
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan grid scan global place flow-ci check-floorplan check-bump-sources flow-clean

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
grid: $(FLOW_BUILD)/grid.odb
scan: $(FLOW_BUILD)/scan.odb
global: $(FLOW_BUILD)/global.odb
place: $(FLOW_BUILD)/placed.odb

# Liberty at every corner and Vt, unpacked, and the macro's view without
# internal power
FLOW_LIB_GROUPS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123
$(FLOW_BUILD)/lib/.prepared: flow/macro_lib.tcl
	mkdir -p $(FLOW_BUILD)/lib $(FLOW_LOGS) $(FLOW_BUILD)/reports
	for corner in SS TT FF; do \
	  for vt in LVT RVT SLVT; do \
	    for group in $(FLOW_LIB_GROUPS); do \
	      name=asap7sc7p5t_$$(echo $$group | sed "s/%/$${vt}_$${corner}_nldm/"); \
	      short=asap7sc7p5t_$$(echo $$group | sed "s/_%.*//")_$${vt}_$${corner}.lib; \
	      source=$$(ls $(PLATFORM_DIR)/lib/NLDM/$$name.lib* | head -1); \
	      zcat -f $$source > $(FLOW_BUILD)/lib/$$short || exit 1; \
	    done; \
	  done; \
	done
	tclsh flow/macro_lib.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(FLOW_BUILD)/lib/fakeregfile_64x64.lib
	for corner in SS TT FF; do \
	  tclsh flow/macro_lib.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(FLOW_BUILD)/lib/fakeregfile_64x64_$$corner.lib fakeregfile_64x64_$$corner || exit 1; \
	done
	touch $@

$(FLOW_BUILD)/synth.v: $(RTL_FILES) design.json flow/synth.tcl $(FLOW_BUILD)/lib/.prepared
	$(YOSYS) -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; exit 1)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_SETUP)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/floorplan.log; exit 1)
	@cat $(FLOW_BUILD)/reports/floorplan.txt

$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/floorplan.odb flow/grid.tcl $(FLOW_SETUP)
	$(OPENROAD_RUN) flow/grid.tcl > $(FLOW_LOGS)/grid.log 2>&1 || (tail -20 $(FLOW_LOGS)/grid.log; exit 1)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/grid.odb flow/scan.tcl $(FLOW_SETUP)
	$(OPENROAD_RUN) flow/scan.tcl > $(FLOW_LOGS)/scan.log 2>&1 || (tail -20 $(FLOW_LOGS)/scan.log; exit 1)

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/scan.odb flow/global_place.tcl flow/pins.tcl $(FLOW_SETUP)
	TIMING_DRIVEN=1 GLOBAL_ODB=$@ $(OPENROAD_RUN) flow/global_place.tcl > $(FLOW_LOGS)/global_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/global_place.log; exit 1)

# The CI's own global placement, for wirelength only
$(FLOW_BUILD)/ci/global.odb: $(FLOW_BUILD)/scan.odb flow/global_place.tcl flow/pins.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_BUILD)/ci
	TIMING_DRIVEN=0 GLOBAL_ODB=$@ $(OPENROAD_RUN) flow/global_place.tcl > $(FLOW_LOGS)/ci_global_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/ci_global_place.log; exit 1)

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/global.odb flow/place.tcl flow/fanout_trees.tcl $(FLOW_SETUP)
	$(OPENROAD_RUN) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || (tail -20 $(FLOW_LOGS)/place.log; exit 1)
	$(OPENROAD_RUN) flow/image.tcl > $(FLOW_LOGS)/image.log 2>&1
	@cat $(FLOW_BUILD)/reports/place_summary.txt

# CI: the flow through global placement, held to its constraints and supplies
# and to the floorplan's own targets
flow-ci: $(FLOW_BUILD)/ci/global.odb
	status=0; \
	for mode in func shift mbist; do \
	  MODE=$$mode CHECK_ODB=$< $(OPENROAD_RUN) flow/ci_checks.tcl > $(FLOW_LOGS)/ci_checks_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|Error)" $(FLOW_LOGS)/ci_checks_$$mode.log; \
	done; \
	PLACEMENT=global PLACED_ODB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) check-bump-sources || status=1; \
	exit $$status

# The sign-off's supply feed points must be the ones the grid's bumps give.
# Run 028b's IR drop was read with feed points from an older, smaller die.
check-bump-sources: $(FLOW_BUILD)/grid.odb
	$(OPENROAD_RUN) scripts/bump_sources.tcl > $(FLOW_LOGS)/bump_sources.log 2>&1
	grep '^sources' $(FLOW_LOGS)/bump_sources.log > $(FLOW_BUILD)/bump_sources.txt
	grep '^sources' signoff/cuesta_iq.toml | diff -q - $(FLOW_BUILD)/bump_sources.txt > /dev/null \
	  && echo "PASS supply feed points match the grid's bumps" \
	  || (echo "FAIL supply feed points in signoff/cuesta_iq.toml differ from scripts/bump_sources.tcl on the grid"; exit 1)

check-floorplan:
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.png $(FLOW_BUILD)/ci $(FLOW_LOGS) $(FLOW_BUILD)/reports

include flow/backend.mk
