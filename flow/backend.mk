# Back end of cuesta_iq: scan stitching, clock tree, routing, GDS and views.
# Included from flow/flow.mk, whose variables it uses.

KLAYOUT ?= klayout
# The hold and power corners join the slow one from the clock tree on.
BACKEND_CORNERS := SS FF
VIEW_CORNERS := SS TT FF
MODES := func shift mbist
PIN_ORDER := $(foreach edge,north south east west,$(FLOW_BUILD)/pins_$(edge).txt)

# Database that the ECO reads
# The reroute of the detailed router's last markers (route_fix.tcl) stops
# on this layout on one pin after another without an access point
# (DRT-1231), so it is left out of the default build (ROUTE_FIX=1 runs it).
# Set before the targets below, which expand it when they are read.
ROUTE_FIX ?= 0
ifeq ($(ROUTE_FIX),1)
ECO_INPUT := $(FLOW_BUILD)/route_fixed.odb
else
ECO_INPUT := $(FLOW_BUILD)/routed.odb
endif

.PHONY: stitch cts route eco final views backend-clean
.PHONY: pin-order abstract-check short-gaps short-gaps-cases route-fix-case

stitch: $(FLOW_BUILD)/stitched.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(ECO_INPUT)
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png
views: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(DESIGN)_$(corner).lib) $(foreach mode,$(MODES),$(FLOW_BUILD)/sdc/$(mode).sdc) $(PIN_ORDER)

$(FLOW_BUILD)/stitched.odb $(FLOW_BUILD)/chains.txt &: $(FLOW_BUILD)/placed.odb flow/stitch.tcl $(FLOW_SETUP)
	$(OPENROAD_RUN) flow/stitch.tcl > $(FLOW_LOGS)/stitch.log 2>&1 || (tail -20 $(FLOW_LOGS)/stitch.log; exit 1)
	@cat $(FLOW_BUILD)/reports/stitch.txt

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/stitched.odb flow/cts.tcl scripts/clock_skew.tcl $(FLOW_SETUP)
	CORNERS="$(BACKEND_CORNERS)" $(OPENROAD_RUN) flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/cts.log; exit 1)
	@cat $(FLOW_BUILD)/reports/cts.txt

# Global route is saved on its own, so that routing experiments restart there.
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb flow/route.tcl flow/kit_rules.tcl $(FLOW_SETUP)
	CORNERS="$(BACKEND_CORNERS)" ROUTE_STEP=global $(OPENROAD_RUN) flow/route.tcl > $(FLOW_LOGS)/global_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/global_route.log; exit 1)

# Repair on the global routes, which then are planned again
$(FLOW_BUILD)/global_repaired.odb: $(FLOW_BUILD)/global_route.odb flow/route_repair.tcl $(FLOW_SETUP)
	CORNERS="$(BACKEND_CORNERS)" REPAIR_STEP=repair $(OPENROAD_RUN) flow/route_repair.tcl > $(FLOW_LOGS)/route_repair.log 2>&1 || (tail -20 $(FLOW_LOGS)/route_repair.log; exit 1)
	CORNERS="$(BACKEND_CORNERS)" REPAIR_STEP=report $(OPENROAD_RUN) flow/route_repair.tcl > $(FLOW_LOGS)/route_repair_report.log 2>&1 || (tail -20 $(FLOW_LOGS)/route_repair_report.log; exit 1)
	@cat $(FLOW_BUILD)/reports/global_repair.txt

# Detailed routing repeats exactly only at a fixed thread count, so it runs
# at its own, whatever THREADS the other stages take.
ROUTE_THREADS := 14
# Last detailed-routing iteration (the router's own default is 64)
# The router stops on its own once no violation is left. The cap ends a run
# whose last few violations no longer fall, since a late pass takes three to
# ten minutes.
ROUTE_ITERATIONS ?= 24
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/global_repaired.odb flow/route.tcl flow/kit_rules.tcl $(FLOW_SETUP)
	THREADS=$(ROUTE_THREADS) CORNERS="$(BACKEND_CORNERS)" ROUTE_STEP=detail ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl > $(FLOW_LOGS)/detail_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/detail_route.log; exit 1)
	@cat $(FLOW_BUILD)/reports/route.txt

# Reroute of the nets in the detailed router's last markers, on the routed
# database, at its own fixed thread count
FIX_THREADS := 8
FIX_ITERATIONS ?= 8
$(FLOW_BUILD)/route_fixed.odb: $(FLOW_BUILD)/routed.odb flow/route_fix.tcl flow/kit_rules.tcl $(FLOW_SETUP)
	rm -f $@; pins=""; \
	for attempt in 1 2 3 4 5; do \
	  FIX_PINS="$$pins" THREADS=$(FIX_THREADS) CORNERS="$(BACKEND_CORNERS)" ROUTE_ITERATIONS=$(FIX_ITERATIONS) \
	    FIX_IN=$< FIX_DRC=$(FLOW_BUILD)/reports/route_drc.rpt FIX_OUT=$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(FIX_THREADS) flow/route_fix.tcl > $(FLOW_LOGS)/route_fix.log 2>&1 && break; \
	  blocked=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(FLOW_LOGS)/route_fix.log); \
	  if [ -z "$$blocked" ]; then tail -20 $(FLOW_LOGS)/route_fix.log; exit 1; fi; \
	  echo "route_fix attempt $$attempt: no access point on $$blocked"; pins="$$pins $$blocked"; \
	done; \
	test -f $@ || { echo "route_fix: pins still without access after five attempts"; exit 1; }
	@cat $(FLOW_BUILD)/reports/route_fix.txt

# Post-route ECO, on its own fixed thread count for the same reason. The repair
# and the detailed route are sessions of their own, so that the router runs
# without the timing graph beside it. Its database is what the final stage
# and every view read.
# At 14 threads run 029's ECO route reached 48.6 GB in its first pass and
# was stopped by the system, so the route step runs at 8. Passes after the
# fourth took run 029's detailed route only from 3,023 to 1,769 violations
# in 40 minutes.
ECO_ROUTE_THREADS := 8
ECO_ITERATIONS ?= 4
ECO_RUN = THREADS=$(1) CORNERS="$(BACKEND_CORNERS)" ROUTE_ITERATIONS=$(ECO_ITERATIONS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(1) flow/eco.tcl
$(FLOW_BUILD)/eco_repaired.odb: $(FLOW_BUILD)/routed.odb flow/eco.tcl $(FLOW_SETUP)
	ECO_STEP=repair $(call ECO_RUN,$(ROUTE_THREADS)) > $(FLOW_LOGS)/eco_repair.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_repair.log; exit 1)
	@cat $(FLOW_BUILD)/reports/eco_repair.txt

# The route step ran out of memory on run 029 at 8 threads too (47.6 GB
# seven minutes into its first pass). By default the stage therefore
# changes threshold voltages only (flow/eco_vt.tcl), which moves no wire:
# it trims the wakeup loop's clock leaves and slows cells on failing hold
# paths, on the routed database's extracted wires. ECO=1 runs the repair and
# its route instead.
ECO ?= vt
ifeq ($(ECO),1)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_repaired.odb flow/eco.tcl flow/kit_rules.tcl $(FLOW_SETUP)
	ECO_STEP=route $(call ECO_RUN,$(ECO_ROUTE_THREADS)) > $(FLOW_LOGS)/eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco.log; exit 1)
	@cat $(FLOW_BUILD)/reports/eco.txt
else
$(FLOW_BUILD)/eco.odb: $(ECO_INPUT) flow/eco_vt.tcl scripts/clock_skew.tcl $(FLOW_SETUP)
	ECO_IN=$(ECO_INPUT) CORNERS="$(BACKEND_CORNERS)" ECO_STEP=extract $(OPENROAD_RUN) flow/eco_vt.tcl > $(FLOW_LOGS)/eco_vt_extract.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_vt_extract.log; exit 1)
	ECO_IN=$(ECO_INPUT) CORNERS="$(BACKEND_CORNERS)" ECO_STEP=swap $(OPENROAD_RUN) flow/eco_vt.tcl > $(FLOW_LOGS)/eco_vt.log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_vt.log; exit 1)
	@cat $(FLOW_BUILD)/reports/eco.txt
endif

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(FLOW_BUILD)/eco.odb flow/finish.tcl $(FLOW_SETUP)
	CORNERS="$(BACKEND_CORNERS)" $(OPENROAD_RUN) flow/finish.tcl > $(FLOW_LOGS)/finish.log 2>&1 || (tail -20 $(FLOW_LOGS)/finish.log; exit 1)

# GDS
# KLayout finds the LEFs by paths relative to the DEF, so the run-time copy
# of the kit's layer file sits beside the DEF and names every LEF by its full
# path. The cells' LEFs must be there too: without their sizes, KLayout puts
# each flipped cell a row low. The payload macro has no layout and stays an
# empty cell for LVS to treat as a black box.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fakeregfile_64x64' $(KLAYOUT) -zz \
	  -rd design_name=$(DESIGN) -rd in_def=final.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rm $(FLOW_HOME)/util/def2stream.py > $(CURDIR)/$(FLOW_LOGS)/gds.log 2>&1 || (tail -20 $(CURDIR)/$(FLOW_LOGS)/gds.log; exit 1)
	$(KLAYOUT) -zz -rd gds_file=$@ -rd def_file=$(FLOW_BUILD)/final.def -r flow/gds_vias.py

# Picture of the routed layout
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds flow/layout_image.py
	$(KLAYOUT) -b -rd gds_file=$< -rd out_file=$@ -r flow/layout_image.py

# Views
# Netlist, parasitics, abstract and the slow timing model come from one
# session, and the other corners' models each from a session of their own,
# since with several corners loaded the fast model takes the slow delays.
$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/$(DESIGN).lef $(FLOW_BUILD)/$(DESIGN)_SS.lib &: \
  $(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_SETUP)
	CORNERS=SS EXTRACT=1 $(OPENROAD_RUN) flow/views.tcl > $(FLOW_LOGS)/views_SS.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_SS.log; exit 1)

$(FLOW_BUILD)/$(DESIGN)_TT.lib $(FLOW_BUILD)/$(DESIGN)_FF.lib: $(FLOW_BUILD)/$(DESIGN)_%.lib: $(FLOW_BUILD)/final.spef flow/views.tcl $(FLOW_SETUP)
	CORNERS=$* EXTRACT=0 $(OPENROAD_RUN) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || (tail -20 $(FLOW_LOGS)/views_$*.log; exit 1)

# Constraints of each mode as STA writes them on the final database, so
# that the budgets stand as numbers against a named reference pin and no
# installed script is sourced. A written file that still sources one fails.
$(FLOW_BUILD)/sdc/%.sdc: $(FLOW_BUILD)/final.spef flow/hand_off_sdc.tcl $(FLOW_SETUP)
	mkdir -p $(FLOW_BUILD)/sdc
	MODE=$* CORNERS=SS $(OPENROAD_RUN) flow/hand_off_sdc.tcl > $(FLOW_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(FLOW_LOGS)/sdc_$*.log; exit 1)
	@if grep -n -E '^[[:space:]]*source|/opt/' $@; then echo "$@ sources a script"; exit 1; fi

# Pin order along each edge, from the final database
pin-order: $(PIN_ORDER)

$(PIN_ORDER) &: $(FLOW_BUILD)/final.odb scripts/pin_order.tcl
	PIN_ODB=$< $(OPENROAD_RUN) scripts/pin_order.tcl > $(FLOW_LOGS)/pin_order.log 2>&1 || (tail -20 $(FLOW_LOGS)/pin_order.log; exit 1)
	@grep -E "^(north|south|east|west) " $(FLOW_LOGS)/pin_order.log

# Timing models against the block's own timing of the final database
# Each corner is a session of its own, as the models are. The check builds
# nothing, so run it after views.
ABSTRACT_CORNERS ?= $(VIEW_CORNERS)
CHECK_THREADS ?= 4
abstract-check:
	mkdir -p $(FLOW_LOGS)
	status=0; \
	for corner in $(ABSTRACT_CORNERS); do \
	  THREADS=$(CHECK_THREADS) CORNERS=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	    scripts/compare_abstract.tcl > $(FLOW_LOGS)/abstract_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|MISS|PARSE|note|Error|\.\.\.)" $(FLOW_LOGS)/abstract_$$corner.log || \
	    { echo "FAIL  abstract $$corner: no verdict, see $(FLOW_LOGS)/abstract_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Short-edge gaps and V6 spacing on the whole die
# The deck that sign-off runs misses these gaps and reads only a sample of
# the die's windows. The check builds nothing, so run it after final.
short-gaps:
	mkdir -p $(FLOW_BUILD)/reports
	$(KLAYOUT) -b -rd gds_file=$(FLOW_BUILD)/final.gds -rd report=$(FLOW_BUILD)/reports/short_gaps.txt -r scripts/short_gaps.py

# The check against layouts that break each of its rules once, and their
# twins at the kit's spacing
GAP_CASES := $(FLOW_BUILD)/gap_cases
short-gaps-cases:
	$(KLAYOUT) -b -rd folder=$(GAP_CASES) -r scripts/short_gaps_cases.py
	$(KLAYOUT) -b -rd gds_file=$(GAP_CASES)/good.gds -r scripts/short_gaps.py
	if $(KLAYOUT) -b -rd gds_file=$(GAP_CASES)/bad.gds -r scripts/short_gaps.py > $(GAP_CASES)/bad.log 2>&1; then \
	  echo "FAIL short-gaps passed a layout that breaks its rules"; exit 1; fi
	for rule in M2.S.2 M2.S.5 M3.S.4 V6.S.1-2-3; do \
	  grep -q "^FAIL $$rule: 1 gaps" $(GAP_CASES)/bad.log || { echo "FAIL short-gaps missed $$rule"; cat $(GAP_CASES)/bad.log; exit 1; }; \
	done
	@echo "PASS short-gaps finds each broken rule once and passes the twins"

# The reroute on a small block whose routing has a short between two nets
# The router's check must find the short on the broken block and nothing on
# the rerouted one. The case runs at two threads so that it repeats.
FIX_CASE := $(FLOW_BUILD)/route_fix_case
FIX_CASE_RUN := BUILD_DIR=$(FIX_CASE) THREADS=2 CORNERS=SS $(OPENROAD) -no_init -no_splash -exit -threads 2
route-fix-case: $(FLOW_BUILD)/lib/.prepared
	rm -rf $(FIX_CASE)
	mkdir -p $(FIX_CASE)/reports
	ln -s $(CURDIR)/$(FLOW_BUILD)/lib $(FIX_CASE)/lib
	CASE_STEP=build $(FIX_CASE_RUN) scripts/route_fix_case.tcl > $(FIX_CASE)/build.log 2>&1 || \
	  { tail -20 $(FIX_CASE)/build.log; echo "FAIL route-fix case could not be built"; exit 1; }
	if CASE_STEP=check CHECK_ODB=$(FIX_CASE)/broken.odb CHECK_DRC=$(FIX_CASE)/broken_drc.rpt \
	  $(FIX_CASE_RUN) scripts/route_fix_case.tcl > $(FIX_CASE)/check_broken.log 2>&1; then \
	  echo "FAIL route-fix case: the router's check passed the broken block"; exit 1; fi
	grep -q "^FAIL broken.odb: [1-9][0-9]* router markers" $(FIX_CASE)/check_broken.log || \
	  { tail -20 $(FIX_CASE)/check_broken.log; echo "FAIL route-fix case: no markers read on the broken block"; exit 1; }
	@grep -E "^(FAIL|  .*net:)" $(FIX_CASE)/check_broken.log | sed 's/^/expected on the broken block: /'
	ROUTE_ITERATIONS=$(FIX_ITERATIONS) FIX_IN=$(FIX_CASE)/broken.odb FIX_DRC=$(FIX_CASE)/broken_drc.rpt FIX_OUT=$(FIX_CASE)/fixed.odb \
	  $(FIX_CASE_RUN) flow/route_fix.tcl > $(FIX_CASE)/route_fix.log 2>&1 || \
	  { tail -20 $(FIX_CASE)/route_fix.log; echo "FAIL route-fix stopped on the case"; exit 1; }
	@cat $(FIX_CASE)/reports/route_fix.txt
	CASE_STEP=check CHECK_ODB=$(FIX_CASE)/fixed.odb CHECK_DRC=$(FIX_CASE)/fixed_drc.rpt \
	  $(FIX_CASE_RUN) scripts/route_fix_case.tcl > $(FIX_CASE)/check_fixed.log 2>&1 || \
	  { grep -E "^(FAIL|  .*net:|Error)" $(FIX_CASE)/check_fixed.log; echo "FAIL route-fix left markers or open nets on the case"; exit 1; }
	@grep "^PASS" $(FIX_CASE)/check_fixed.log
	@echo "PASS route-fix reroutes the shorted nets of the case and leaves no marker"

backend-clean:
	rm -rf $(FLOW_BUILD)/stitched.odb $(FLOW_BUILD)/chains.txt $(FLOW_BUILD)/cts.odb \
	  $(FLOW_BUILD)/global_route.odb $(FLOW_BUILD)/global_repaired.odb $(FLOW_BUILD)/routed.odb $(FLOW_BUILD)/route_fixed.odb $(FLOW_BUILD)/eco_repaired.odb $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_*.spef $(FLOW_BUILD)/final.* \
	  $(FLOW_BUILD)/$(DESIGN)*.lib $(FLOW_BUILD)/$(DESIGN).lef $(FLOW_BUILD)/klayout.lyt $(FLOW_BUILD)/sdc
