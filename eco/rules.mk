# METAL REVISION 1
# Revision 1's RTL, model and bench are the base files with the patches in eco/ applied to copies, so
# that a later fix of the base reaches both. The base top stays the ECO's start.
ECO_SOURCE := build/eco1
ECO_RTL_PATCH := eco/rtl.patch

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE)/rtl/.patched

$(ECO_SOURCE)/rtl/.patched: $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	rm -rf $(ECO_SOURCE)/rtl
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/rtl
	patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	touch $@

-include eco/bench.mk

# RESYNTHESIS
# Sign-off's equivalence check compares the ECO'd top with revision 1's RTL synthesized by the base top's
# own script and settings.
ECO_LEVEL := $(TOP_LEVEL)_eco1
ECO_BUILD := build/$(ECO_LEVEL)
ECO_NETLIST := $(ECO_BUILD)/synth/toa_combiner.v
ECO_CHANGED_RTL := $(shell grep '^+++ b/' $(ECO_RTL_PATCH) | sed 's|^+++ b/||')
ECO_TOP_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO_CHANGED_RTL)),$(ECO_SOURCE)/$(file),$(file)))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/rtl/.patched $(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) flow/common/cells.tcl $(TOP_CHAIN_LIB) \
                $(KIT_DIR)/.done
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top=toa_combiner kit=$(KIT_DIR) "sources=$(ECO_TOP_RTL)" sdc=$(TOP_FUNC_SDC) \
	  out=$(@D) cells=flow/common/cells.tcl threads=$(THREADS) blackbox=toa_chain libs=$(TOP_CHAIN_LIB) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep '^synthesis:' $(@D)/synth.log
	scripts/check_withdrawn_macro.sh $@

# ECO STAGE
# One script for both grades, on the grade's finished base top. It writes the ECO'd top's database, DEF,
# netlist and SPEF under the ECO level's folder, and the GDS is streamed as the base top's.
ECO_FLOW := eco/revision1.tcl $(TOP_FLOW) $(TOP_FUNC_SDC) $(ROUTE_SETTINGS)

.PHONY: eco eco-gds
eco: eco-gds

$(ECO_BUILD)/finish.odb: $(TOP_BUILD)/finish.odb $(ECO_FLOW)
	mkdir -p $(ECO_BUILD)/logs
	$(TOP_ENV) OUT_DIR=$(ECO_BUILD) BASE_DIR=$(TOP_BUILD) $(PNR) eco/revision1.tcl > $(ECO_BUILD)/logs/revision1.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/revision1.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) (STA|ODB|PDN|PPL)-' $(ECO_BUILD)/logs/revision1.log || { echo "revision1: warnings above"; exit 1; }
	@grep -E '^(eco|final):' $(ECO_BUILD)/logs/revision1.log | grep -v -E '^eco: (cut|made) ' || true

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/finish.odb
	test -s $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(TOP_CHAIN_GDS) flow/common/merge_gds.py
	python3 flow/common/merge_gds.py --def $< --technology $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(CHAIN_CELL_GDS)) --macro-gds $(TOP_CHAIN_GDS) \
	  --empty 'fakeram7_256x32$$' --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(ECO_BUILD)/logs/gds.log

eco-gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
