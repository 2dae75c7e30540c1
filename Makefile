# Cuesta-IQ build and checks

SIGNOFF_CONFIG := signoff/cuesta_iq.toml

.PHONY: all ci bench early check-gating model signoff own-checks clean

all: place

include flow/flow.mk
include scripts/sims.mk

# landing checks
ci: bench flow-ci early check-gating protocol-cases short-gaps-cases route-fix-case

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: $(FLOW_BUILD)/ci/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# share of flops behind clock gates, from the synthesized netlist
check-gating: $(FLOW_BUILD)/synth.v
	python3 scripts/clock_gated_flops.py $<

# Release: every result from a clean checkout to GDS and its views, the
# whole sign-off, then the project's own checks, each run even if one
# before it fails
signoff: final views
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) power-ratios || status=1; \
	python3 scripts/clock_gated_flops.py $(FLOW_BUILD)/final.v || status=1; \
	CELLS_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD_RUN) scripts/cell_mix.tcl || status=1; \
	PLACED_ODB=$(FLOW_BUILD)/final.odb CHAINS=required $(OPENROAD_RUN) scripts/check_floorplan.tcl || status=1; \
	SKEW_ODB=$(FLOW_BUILD)/final.odb SKEW_SPEF=$(FLOW_BUILD)/final.spef CORNERS="SS FF" $(OPENROAD_RUN) scripts/clock_skew.tcl || status=1; \
	$(MAKE) bist-netlist || status=1; \
	$(MAKE) bist-netlist BIST_FAULT="1 0 37 13 1" || status=1; \
	$(MAKE) abstract-check || status=1; \
	$(MAKE) short-gaps || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C murphi

clean:
	rm -rf $(FLOW_BUILD) build/signoff
