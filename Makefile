include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:

KIT_DIR := build/kit
export KIT_DIR

# SPEED GRADE
# GRADE=1200 builds and signs off the 1.2 GHz grade in folders of its own. The constraints read the grade
# from the environment, and sign-off's configurations of each grade give it to them.
GRADE ?= 1100
ifeq ($(GRADE),1100)
GRADE_SUFFIX :=
else ifeq ($(GRADE),1200)
GRADE_SUFFIX := _1200
else
$(error GRADE is 1100 or 1200, not '$(GRADE)')
endif
export GRADE
CHAIN_LEVEL := toa_chain$(GRADE_SUFFIX)
TOP_LEVEL := toa_combiner$(GRADE_SUFFIX)

# PARTITION
CHAIN_BUILD := build/$(CHAIN_LEVEL)
CHAIN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/toa_chain.json"))["files"]))')
ifeq ($(strip $(CHAIN_RTL)),)
$(error no RTL files for toa_chain in designs/toa_chain.json)
endif
CHAIN_SDC := constraints/toa_chain.sdc
CHAIN_SETTINGS := flow/toa_chain/settings.tcl
CHAIN_NETLIST := $(CHAIN_BUILD)/synth/toa_chain.v
FLOW_COMMON := $(wildcard flow/common/*.tcl)
CHAIN_ENV := BUILD_DIR=$(CHAIN_BUILD) DESIGN=toa_chain SDC=$(CHAIN_SDC) SETTINGS=$(CHAIN_SETTINGS)

.PHONY: all kit synth place route gds abstract picture equiv targets targets-case ci ci-flow ci-function ci-early check-withdrawn check-withdrawn-case clean-chain
all: place abstract picture

# KIT
kit: $(KIT_DIR)/.done

$(KIT_DIR)/.done: scripts/kit_setup.sh
	scripts/kit_setup.sh $(KIT_DIR)
	touch $@

# SYNTHESIS
synth: $(CHAIN_NETLIST)

# Both grades synthesize the partition at the 1.1 GHz period and keep its outline at the floorplan's 52%
# utilization. At 0.833 ns its cells came out 2.3% larger (run r21), which the released outline can't hold,
# so the 1.2 GHz grade is closed after placement.
CHAIN_SYNTH_GRADE := 1100

$(CHAIN_NETLIST): $(CHAIN_RTL) $(CHAIN_SDC) $(SYNTH_SCRIPT) flow/common/cells.tcl $(KIT_DIR)/.done
	mkdir -p $(@D)
	GRADE=$(CHAIN_SYNTH_GRADE) $(SYNTH) $(SYNTH_SCRIPT) top=toa_chain kit=$(KIT_DIR) "sources=$(CHAIN_RTL)" sdc=$(CHAIN_SDC) \
	  out=$(@D) cells=flow/common/cells.tcl threads=$(THREADS) resets=rst_core_n > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep '^synthesis:' $(@D)/synth.log
	scripts/check_withdrawn_macro.sh $@

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own, so any stage can be rerun alone.
$(CHAIN_BUILD)/floorplan.odb: $(CHAIN_NETLIST)
$(CHAIN_BUILD)/macros.odb: $(CHAIN_BUILD)/floorplan.odb
$(CHAIN_BUILD)/taps.odb: $(CHAIN_BUILD)/macros.odb
$(CHAIN_BUILD)/power.odb: $(CHAIN_BUILD)/taps.odb
$(CHAIN_BUILD)/pins.odb: $(CHAIN_BUILD)/power.odb
$(CHAIN_BUILD)/scan_swap.odb: $(CHAIN_BUILD)/pins.odb
$(CHAIN_BUILD)/spares.odb: $(CHAIN_BUILD)/scan_swap.odb
$(CHAIN_BUILD)/global_place.odb: $(CHAIN_BUILD)/spares.odb
$(CHAIN_BUILD)/scan_stitch.odb: $(CHAIN_BUILD)/global_place.odb
$(CHAIN_BUILD)/detail_place.odb: $(CHAIN_BUILD)/scan_stitch.odb
$(CHAIN_BUILD)/cts.odb: $(CHAIN_BUILD)/detail_place.odb
$(CHAIN_BUILD)/hold.odb: $(CHAIN_BUILD)/cts.odb
$(CHAIN_BUILD)/route.odb: $(CHAIN_BUILD)/hold.odb
$(CHAIN_BUILD)/eco.odb: $(CHAIN_BUILD)/route.odb
$(CHAIN_BUILD)/finish.odb: $(CHAIN_BUILD)/eco.odb

$(CHAIN_BUILD)/%.odb: flow/toa_chain/%.tcl $(CHAIN_SETTINGS) $(FLOW_COMMON) $(CHAIN_SDC)
	mkdir -p $(CHAIN_BUILD)/logs $(CHAIN_BUILD)/reports
	$(CHAIN_ENV) $(PNR) flow/toa_chain/$*.tcl > $(CHAIN_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(CHAIN_BUILD)/logs/$*.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(CHAIN_BUILD)/logs/$*.log || { echo "$*: constraint warnings above"; exit 1; }
	@grep -E '^(floorplan|macros|taps|pins|scan|spares|check|placed|cts|hold|routed|eco|final):' $(CHAIN_BUILD)/logs/$*.log || true

# The stage writes these beside its database; the recipe has make read their new times.
$(CHAIN_BUILD)/placed.def: $(CHAIN_BUILD)/detail_place.odb
	test -s $@
$(CHAIN_BUILD)/final.def $(CHAIN_BUILD)/final.v $(CHAIN_BUILD)/final.spef: $(CHAIN_BUILD)/finish.odb
	test -s $@

place: $(CHAIN_BUILD)/detail_place.odb

# GDS
# The routed DEF is streamed with the kit's cell layouts. The kit has no layout for its SRAM model, which
# stays an empty cell, as in the kit's own flow.
CHAIN_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeram7_256x32.lef
CHAIN_CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(CHAIN_BUILD)/final.gds

$(CHAIN_BUILD)/final.gds: $(CHAIN_BUILD)/final.def flow/common/merge_gds.py
	python3 flow/common/merge_gds.py --def $< --technology $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CHAIN_LEFS)) $(addprefix --gds ,$(CHAIN_CELL_GDS)) --empty 'fakeram7_256x32$$' \
	  --out $@ > $(CHAIN_BUILD)/logs/gds.log 2>&1 || { tail -20 $(CHAIN_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(CHAIN_BUILD)/logs/gds.log

route: $(CHAIN_BUILD)/final.def $(CHAIN_BUILD)/final.gds

# VIEWS
# The top reads the routed partition as one cell: its abstract, and timing views at each corner written
# in sessions of their own. The layout flow reads functional views from the flow's extraction. Sign-off
# and the hand-off package read views from sign-off's extraction in both modes, merged into one view a
# corner in which test_mode selects the functional or the shift arcs, so they follow the partition's run.
CHAIN_VIEW_CORNERS := slow typical fast
CHAIN_VIEWS := $(CHAIN_BUILD)/toa_chain.lef $(foreach corner,$(CHAIN_VIEW_CORNERS),$(CHAIN_BUILD)/toa_chain_$(corner).lib)
CHAIN_SIGNOFF_VIEWS := $(foreach corner,$(CHAIN_VIEW_CORNERS),$(foreach mode,func shift modes,$(CHAIN_BUILD)/views/toa_chain_$(corner)_$(mode).lib))

include flow/toa_chain/view_extraction.mk

.PHONY: signoff-views
abstract: $(CHAIN_VIEWS)
signoff-views: $(CHAIN_SIGNOFF_VIEWS)

$(CHAIN_BUILD)/toa_chain.lef: $(CHAIN_BUILD)/finish.odb flow/toa_chain/views.tcl
	$(CHAIN_ENV) VIEW=abstract $(PNR) flow/toa_chain/views.tcl > $(CHAIN_BUILD)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(CHAIN_BUILD)/logs/views_abstract.log; exit 1; }

# $(1) log, then the view's environment
chain_view = $(CHAIN_ENV) $(2) $(PNR) flow/toa_chain/views.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }; \
  ! grep -E '\[(WARNING|ERROR) STA-' $(1) || { echo "$(1): constraint warnings above"; exit 1; }; \
  grep '^views:' $(1)

$(CHAIN_BUILD)/toa_chain_%.lib: $(CHAIN_BUILD)/finish.odb $(CHAIN_BUILD)/final.spef flow/toa_chain/views.tcl
	@$(call chain_view,$(CHAIN_BUILD)/logs/views_$*.log,VIEW=$* VIEW_MODE=func VIEW_SPEF=$(CHAIN_BUILD)/final.spef \
	  VIEW_LIB=$@ VIEW_LATENCY=$(basename $@).latency)

$(CHAIN_BUILD)/views/toa_chain_%_func.lib: $(CHAIN_BUILD)/finish.odb $(CHAIN_VIEW_EXTRACTION) flow/toa_chain/views.tcl
	@$(call chain_view,$(CHAIN_BUILD)/logs/views_$*_func.log,VIEW=$* VIEW_MODE=func VIEW_SPEF=$(call chain_view_spef,$*) VIEW_LIB=$@)

$(CHAIN_BUILD)/views/toa_chain_%_shift.lib: $(CHAIN_BUILD)/finish.odb $(CHAIN_VIEW_EXTRACTION) flow/toa_chain/views.tcl
	@$(call chain_view,$(CHAIN_BUILD)/logs/views_$*_shift.log,VIEW=$* VIEW_MODE=shift VIEW_SPEF=$(call chain_view_spef,$*) VIEW_LIB=$@)

$(CHAIN_BUILD)/views/toa_chain_%_modes.lib: $(CHAIN_BUILD)/views/toa_chain_%_func.lib $(CHAIN_BUILD)/views/toa_chain_%_shift.lib \
    flow/toa_chain/merge_views.py
	python3 flow/toa_chain/merge_views.py --func $< --shift $(word 2,$^) --select test_mode --library toa_chain_$* --out $@

# The merge must refuse a shift view whose pins are not the functional view's.
.PHONY: merge-views-case
merge-views-case: $(CHAIN_BUILD)/views/toa_chain_slow_func.lib $(CHAIN_BUILD)/views/toa_chain_slow_shift.lib
	@mkdir -p $(CHAIN_BUILD)/cases
	@sed -f tests/cases/merge_views_renamed_pin.sed $(word 2,$^) > $(CHAIN_BUILD)/cases/toa_chain_slow_shift.lib
	@if python3 flow/toa_chain/merge_views.py --func $< --shift $(CHAIN_BUILD)/cases/toa_chain_slow_shift.lib --select test_mode \
	  --library toa_chain_slow --out $(CHAIN_BUILD)/cases/toa_chain_slow_modes.lib > $(CHAIN_BUILD)/cases/merge_views.log 2>&1; then \
	  echo "merge_views passed a shift view with a renamed pin"; exit 1; \
	fi
	@grep '^merge_views: pins differ' $(CHAIN_BUILD)/cases/merge_views.log \
	  || { cat $(CHAIN_BUILD)/cases/merge_views.log; echo "merge_views failed without its verdict"; exit 1; }
	@echo "merge_views refuses a shift view with a renamed pin (tests/cases/merge_views_renamed_pin.sed)"

# EQUIVALENCE
# The last netlist of the CI flow, stitched and placed, against the RTL with scan held off.
CHAIN_FUNCTION := $(CHAIN_BUILD)/equiv/scan_stitch_function.v

$(CHAIN_FUNCTION): $(CHAIN_BUILD)/scan_stitch.odb flow/toa_chain/function_netlist.tcl
	mkdir -p $(@D)
	$(CHAIN_ENV) $(PNR) flow/toa_chain/function_netlist.tcl > $(CHAIN_BUILD)/logs/function_netlist.log 2>&1 \
	  || { tail -20 $(CHAIN_BUILD)/logs/function_netlist.log; exit 1; }

equiv: $(CHAIN_BUILD)/equiv/passed

$(CHAIN_BUILD)/equiv/passed: $(CHAIN_FUNCTION) $(CHAIN_NETLIST) $(EQUIV_JOB)
	rm -f $@
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" $(EQUIV_JOB) toa_chain $(CHAIN_BUILD)/equiv/run $(CHAIN_FUNCTION) \
	  $(CHAIN_BUILD)/synth/stages $(KIT_DIR) $(THREADS) $(CHAIN_RTL) > $(CHAIN_BUILD)/logs/equiv.log 2>&1 \
	  || { tail -5 $(CHAIN_BUILD)/logs/equiv.log; exit 1; }
	tail -1 $(CHAIN_BUILD)/logs/equiv.log
	touch $@

# PICTURE
picture: $(CHAIN_BUILD)/placed.png $(CHAIN_BUILD)/routed.png

$(CHAIN_BUILD)/placed.png: $(CHAIN_BUILD)/placed.def flow/toa_chain/picture.tcl
$(CHAIN_BUILD)/routed.png: $(CHAIN_BUILD)/final.def flow/toa_chain/picture.tcl

$(CHAIN_BUILD)/placed.png $(CHAIN_BUILD)/routed.png:
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/toa_chain/picture.tcl > $(CHAIN_BUILD)/logs/picture_$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(CHAIN_BUILD)/logs/picture_$(basename $(@F)).log; exit 1; }
	test -s $@

# CHECKS
# The placed partition against its floorplan and scan targets.
targets: $(CHAIN_BUILD)/reports/targets.txt

$(CHAIN_BUILD)/reports/targets.txt: $(CHAIN_BUILD)/detail_place.odb flow/toa_chain/targets.tcl
	$(CHAIN_ENV) $(PNR) flow/toa_chain/targets.tcl > $(CHAIN_BUILD)/logs/targets.log 2>&1 \
	  || { grep -E '^targets|rror' $(CHAIN_BUILD)/logs/targets.log; exit 1; }
	grep '^targets' $(CHAIN_BUILD)/logs/targets.log > $@
	cat $@

check-withdrawn: $(CHAIN_NETLIST) check-withdrawn-case
	scripts/check_withdrawn_macro.sh $(sort $(CHAIN_NETLIST) $(wildcard build/*/synth/*.v build/*/final.v))

# The check must refuse the small netlist that instantiates the withdrawn shape.
check-withdrawn-case:
	@if scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v > /dev/null 2>&1; then \
	  echo "check_withdrawn_macro passed a netlist with a 256x64 instance"; exit 1; \
	else \
	  echo "check_withdrawn_macro refuses tests/cases/withdrawn_macro.v"; \
	fi

# The check must refuse settings that the placed partition does not meet.
targets-case: $(CHAIN_BUILD)/detail_place.odb
	@if $(CHAIN_ENV) SETTINGS=tests/cases/targets_settings.tcl $(PNR) flow/toa_chain/targets.tcl \
	  > $(CHAIN_BUILD)/logs/targets_case.log 2>&1; then \
	  echo "targets passed tests/cases/targets_settings.tcl"; exit 1; \
	fi
	@grep -c '^targets: FAIL' $(CHAIN_BUILD)/logs/targets_case.log > /dev/null \
	  || { tail -5 $(CHAIN_BUILD)/logs/targets_case.log; echo "targets failed without its verdict"; exit 1; }
	@echo "targets refuses tests/cases/targets_settings.tcl:"; grep '^targets: FAIL' $(CHAIN_BUILD)/logs/targets_case.log

ci-flow: $(CHAIN_BUILD)/scan_stitch.odb check-withdrawn

# The route stages' gates must refuse router output without its summary, with overflow, or without a count.
.PHONY: route-gates-case
route-gates-case:
	@mkdir -p build; $(PNR) tests/cases/route_gates.tcl > build/route_gates_case.log 2>&1; status=$$?; \
	  grep '^route gates:' build/route_gates_case.log || tail -5 build/route_gates_case.log; \
	  test $$status -eq 0 && grep -q '^route gates: PASS' build/route_gates_case.log

# CONTINUOUS INTEGRATION
# Function of both levels with coverage and mutants (the top on revision 1's patched RTL, model and bench), the
# cross-runs of the locked and revision 1's benches, the partition's flow through placement with its targets and its
# equivalence to the RTL, the route gates' and the load-state proof's bad inputs, and the early sign-off of both
# levels. The top is synthesized for its early run into a folder of its own, with the partition as a black box, since
# CI builds no partition views.
CI_OUT := build/ci

ci: ci-function ci-flow targets targets-case route-gates-case prove prove-case equiv ci-early

ci-function:
	$(MAKE) eco-sources
	signoff run signoff/toa_combiner.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/toa_combiner_function
	signoff run signoff/toa_chain.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/toa_chain_function
	$(MAKE) eco-cross-runs eco-cross-runs-case

ci-early: $(CHAIN_BUILD)/placed.def
	signoff run signoff/toa_chain.toml --early $(CHAIN_BUILD)/placed.def --out $(CI_OUT)/toa_chain_early
	$(MAKE) top-synth TOP_BUILD=$(CI_OUT)/toa_combiner TOP_CHAIN_LIB=
	signoff run signoff/toa_combiner.toml --early $(CI_OUT)/toa_combiner/synth/toa_combiner.v \
	  --out $(CI_OUT)/toa_combiner_early

clean-chain:
	rm -rf $(CHAIN_BUILD)

-include flow/toa_combiner/rules.mk
-include scripts/checks/rules.mk
-include flow/handoff/rules.mk
-include tests/formal/rules.mk
-include scripts/drc_coverage.mk
-include eco/rules.mk
-include scripts/released_layouts.mk

# RUN RECORD PICTURES
# Reduced copies of the layout pictures for runs/ and the README.
.PHONY: runs-pictures
runs-pictures: $(CHAIN_BUILD)/routed.png
	convert $(CHAIN_BUILD)/routed.png -resize 600x600 -colors 128 runs/$(CHAIN_LEVEL)_routed.png
	test ! -s $(TOP_BUILD)/routed.png || convert $(TOP_BUILD)/routed.png -resize 900x -colors 128 runs/$(TOP_LEVEL)_routed.png
	test ! -s $(TOP_BUILD)/placed.png || convert $(TOP_BUILD)/placed.png -resize 900x -colors 128 runs/$(TOP_LEVEL)_placed.png

# SIGN-OFF
# The partition and the top, with revision 1's function, from the checkout to GDS, then the sign-off command on each
# level (the partition first, since its views for the top's run come from its extraction, and the top's levels check
# and drop report read its run) and the project's own checks. Every step runs even when one before it fails, and the
# target fails if any did. Release 1.4's ECO'd tops are not built here: make released-layouts rebuilds them from
# release 1.4's commit. SIGNOFF_ARGS goes to each sign-off run, such as --release or --record.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: route abstract picture eco-sources top
	status=0; \
	signoff run signoff/$(CHAIN_LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-views || status=1; \
	$(MAKE) top-ir || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
