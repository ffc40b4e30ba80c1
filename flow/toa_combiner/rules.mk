# TOP LEVEL
TOP_BUILD := build/$(TOP_LEVEL)
TOP_FUNC_SDC := constraints/toa_combiner_func.sdc
TOP_SHIFT_SDC := constraints/toa_combiner_shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/toa_combiner.v
TOP_FLOW := flow/toa_combiner/settings.tcl flow/toa_combiner/views.tcl flow/toa_combiner/clock.tcl flow/common/cells.tcl flow/common/wires.tcl \
            flow/common/scan.tcl flow/common/checks.tcl flow/toa_combiner/scan_inputs.tcl

# The partition enters the top by its abstract and slow-corner timing view. TOP_CHAIN_VIEWS = typical
# derates an abstract that was written at one corner alone as a typical-only view.
TOP_CHAIN_LEF ?= $(CHAIN_BUILD)/toa_chain.lef
TOP_CHAIN_LIB ?= $(CHAIN_BUILD)/toa_chain_slow.lib
TOP_CHAIN_FAST_LIB ?= $(CHAIN_BUILD)/toa_chain_fast.lib
TOP_CHAIN_VIEWS ?= corners

# REVISION 1 FUNCTION
# Every top is built from revision 1's RTL, the base files with the patches in eco/ applied to copies.
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/toa_combiner_eco1.json"))["files"]))')
TOP_RTL_READY := $(filter-out build/eco1/%,$(TOP_RTL)) build/eco1/rtl/.patched

# TALL DERIVATIVE
# TOP_LEVEL=toa_combiner_tall builds revision 1's function in the tall outline, at 1.1 GHz only.
ifeq ($(TOP_LEVEL),toa_combiner_tall)
ifneq ($(GRADE),1100)
$(error toa_combiner_tall is built at GRADE=1100 only)
endif
TOP_SHAPE := tall
TOP_BUMPS := signoff/toa_combiner_tall.bumps.toml
else
TOP_SHAPE := wide
TOP_BUMPS := signoff/toa_combiner.bumps.toml
endif

TOP_ENV := TOP_SHAPE=$(TOP_SHAPE) KIT_DIR=$(KIT_DIR) OUT_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) THREADS=$(THREADS) \
           CHAIN_LEF=$(TOP_CHAIN_LEF) CHAIN_LIB=$(TOP_CHAIN_LIB) CHAIN_FAST_LIB=$(TOP_CHAIN_FAST_LIB) \
           CHAIN_VIEWS=$(TOP_CHAIN_VIEWS) ROUTE_SETTINGS=$(ROUTE_SETTINGS)

.PHONY: top top-synth top-floorplan top-power top-global-place top-place top-cts top-hold top-route top-eco top-gds \
        top-bumps top-ir top-picture clean-top
top: top-gds top-picture

# SYNTHESIS
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL_READY) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) flow/common/cells.tcl $(TOP_CHAIN_LIB) $(KIT_DIR)/.done
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top=toa_combiner kit=$(KIT_DIR) "sources=$(TOP_RTL)" sdc=$(TOP_FUNC_SDC) \
	  out=$(@D) cells=flow/common/cells.tcl threads=$(THREADS) blackbox=toa_chain libs=$(TOP_CHAIN_LIB) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep '^synthesis:' $(@D)/synth.log
	scripts/check_withdrawn_macro.sh $@

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own.
$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_CHAIN_LEF) $(TOP_CHAIN_LIB)
$(TOP_BUILD)/power.odb: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/spares.odb: $(TOP_BUILD)/power.odb flow/common/spares.tcl
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/spares.odb
$(TOP_BUILD)/detail_place.odb: $(TOP_BUILD)/global_place.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/detail_place.odb $(ROUTE_SETTINGS) $(TOP_CHAIN_LIB)
$(TOP_BUILD)/hold.odb: $(TOP_BUILD)/cts.odb $(TOP_SHIFT_SDC) $(TOP_CHAIN_FAST_LIB)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/hold.odb
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/finish.odb: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/%.odb: flow/toa_combiner/%.tcl $(TOP_FLOW) $(TOP_FUNC_SDC)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(PNR) flow/toa_combiner/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) (STA|ODB|PDN|PPL)-' $(TOP_BUILD)/logs/$*.log || { echo "$*: warnings above"; exit 1; }
	@grep -E '^(die|tns|wns|worst slack|(scan|spares|cts|hold|routed|eco|final):)' $(TOP_BUILD)/logs/$*.log || true

# The stages write these beside their databases; the recipes have make read their new times.
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/detail_place.odb
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/finish.odb
	test -s $@

# PLACEMENT REPORT
$(TOP_BUILD)/place_setup.rpt: $(TOP_BUILD)/detail_place.odb flow/toa_combiner/report_place.tcl flow/toa_combiner/boundary.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/report_place.tcl > $(TOP_BUILD)/logs/report_place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_place.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(TOP_BUILD)/logs/report_place.log || { echo "report_place: warnings above"; exit 1; }
	@grep -E '^(tns|wns|worst slack|Design area|place:)' $(TOP_BUILD)/logs/report_place.log

# BOUNDARY AFTER THE TREE
$(TOP_BUILD)/cts_boundary.rpt: $(TOP_BUILD)/cts.odb flow/toa_combiner/report_cts.tcl flow/toa_combiner/boundary.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/report_cts.tcl > $(TOP_BUILD)/logs/report_cts.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_cts.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(TOP_BUILD)/logs/report_cts.log || { echo "report_cts: warnings above"; exit 1; }
	grep -E '^(cts:|worst slack)' $(TOP_BUILD)/logs/report_cts.log > $@
	cat $@

# GDS
# The routed DEF is streamed with the kit's cell layouts and the partition's own GDS. The SRAM model has
# no layout, in the partition as in the kit's flow.
TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_CHAIN_LEF)
TOP_CHAIN_GDS ?= $(CHAIN_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_CHAIN_GDS) flow/common/merge_gds.py
	python3 flow/common/merge_gds.py --def $< --technology $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(CHAIN_CELL_GDS)) --macro-gds $(TOP_CHAIN_GDS) \
	  --empty 'fakeram7_256x32$$' --out $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/logs/gds.log

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-power: $(TOP_BUILD)/power.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/place_setup.rpt
top-cts: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts_boundary.rpt
top-hold: $(TOP_BUILD)/hold.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds

# BUMPS AND DROP
# The bump list feeds the sign-off drop analysis ([power] sources) and the drop report before routing.
top-bumps: $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/power.odb flow/toa_combiner/bumps.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/bumps.tcl > $(TOP_BUILD)/logs/bumps.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/bumps.log; exit 1; }
	@grep -E '^bumps:' $(TOP_BUILD)/logs/bumps.log

# The drop analysis of sign-off reads the committed copy, so that the configuration stands without a build.
.PHONY: signoff-bumps
signoff-bumps: $(TOP_BUILD)/power_sources.toml
	cp $< $(TOP_BUMPS)

# The partitions draw the power of the partition's own sign-off run, which must stand before this report and
# be of its corner (SS, as the slow views that the report reads).
TOP_CHAIN_SIGNOFF_REPORT ?= build/signoff/$(CHAIN_LEVEL)/report.json

top-ir: $(TOP_BUILD)/ir.rpt

$(TOP_BUILD)/ir.rpt: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/power_sources.toml flow/toa_combiner/ir.tcl \
                     $(wildcard $(TOP_CHAIN_SIGNOFF_REPORT))
	@test -s $(TOP_CHAIN_SIGNOFF_REPORT) || { echo "top-ir: no partition sign-off report $(TOP_CHAIN_SIGNOFF_REPORT)"; exit 1; }
	$(TOP_ENV) CHAIN_SIGNOFF_REPORT=$(TOP_CHAIN_SIGNOFF_REPORT) $(PNR) flow/toa_combiner/ir.tcl > $(TOP_BUILD)/logs/ir.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/ir.log; exit 1; }
	@cat $@

# CLOCK REPORT
# Latency at every partition clock pin and the registers' mean on the flow's extraction of the finished top.
.PHONY: top-clock-report
top-clock-report: $(TOP_BUILD)/clock_report.txt

$(TOP_BUILD)/clock_report.txt: $(TOP_BUILD)/finish.odb flow/toa_combiner/clock_report.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/clock_report.tcl > $(TOP_BUILD)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/clock_report.log; exit 1; }
	grep '^clock_report:' $(TOP_BUILD)/logs/clock_report.log > $@
	cat $@

# PICTURE
top-picture: $(TOP_BUILD)/placed.png $(TOP_BUILD)/routed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/toa_combiner/picture.tcl
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def flow/toa_combiner/picture.tcl

$(TOP_BUILD)/placed.png $(TOP_BUILD)/routed.png:
	$(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ $(PICTURE) flow/toa_combiner/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_$(basename $(@F)).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_$(basename $(@F)).log; exit 1; }
	test -s $@

clean-top:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.rpt $(TOP_BUILD)/*.png $(TOP_BUILD)/*.toml \
	  $(TOP_BUILD)/*.vsrc $(TOP_BUILD)/*.csv $(TOP_BUILD)/*.spef $(TOP_BUILD)/*.gds $(TOP_BUILD)/final.v

# TALL DERIVATIVE SIGN-OFF
# The partition and the tall derivative from the checkout to GDS, then the sign-off command on both (the
# partition first, since the derivative's views and drop report follow its run) and the project's own
# checks on the derivative. Every step runs even when one before it fails, and the target fails if any did.
TALL_LEVEL := toa_combiner_tall
TALL_CHECKS := TOP_LEVEL=$(TALL_LEVEL) CHECKS_DESIGN=designs/toa_combiner_eco1.json

.PHONY: signoff-tall
signoff-tall:
	@test $(GRADE) = 1100 || { echo "signoff-tall: the derivative is built at GRADE=1100 only"; exit 1; }
	$(MAKE) route abstract picture eco-sources
	$(MAKE) top $(TALL_CHECKS)
	status=0; \
	signoff run signoff/$(CHAIN_LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-views || status=1; \
	$(MAKE) top-ir $(TALL_CHECKS) || status=1; \
	signoff run signoff/$(TALL_LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks check-outline $(TALL_CHECKS) || status=1; \
	exit $$status

# PERTURBED DERIVATIVE
# The derivative built again with its spine one site wider and timed by sign-off's timing group, so that the
# closure is seen to hold under a small change of placement.
TALL_PERTURB := toa_combiner_tall_perturb

.PHONY: perturb-tall
perturb-tall:
	$(MAKE) top TOP_LEVEL=$(TALL_LEVEL) TOP_BUILD=build/$(TALL_PERTURB) SPINE_EXTRA_SITES=1
	signoff run signoff/$(TALL_LEVEL).toml -D tall_build=$(TALL_PERTURB) --only timing --out build/signoff/$(TALL_PERTURB)

# PERTURBED BUILDS
# The grade's partition and top built again one placement site wider (the partition's core, the top's spine),
# and each level's layout and perturbed build timed by sign-off's timing group, every run in a folder of its
# own. A closure must hold under such a small change of placement.
CHAIN_PERTURB := $(CHAIN_LEVEL)_perturb
TOP_PERTURB := $(TOP_LEVEL)_perturb

.PHONY: perturb perturb-chain perturb-top
perturb: perturb-chain perturb-top

perturb-chain:
	$(MAKE) route CHAIN_BUILD=build/$(CHAIN_PERTURB) OUTLINE_EXTRA_SITES=1
	status=0; \
	signoff run signoff/$(CHAIN_LEVEL).toml --only timing --out build/signoff/timing_$(CHAIN_LEVEL) || status=1; \
	signoff run signoff/$(CHAIN_LEVEL).toml -D layout=$(CHAIN_PERTURB) --only timing --out build/signoff/$(CHAIN_PERTURB) || status=1; \
	exit $$status

perturb-top:
	$(MAKE) top TOP_BUILD=build/$(TOP_PERTURB) SPINE_EXTRA_SITES=1
	status=0; \
	signoff run signoff/$(TOP_LEVEL).toml --only timing --out build/signoff/timing_$(TOP_LEVEL) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml -D layout=$(TOP_PERTURB) --only timing --out build/signoff/$(TOP_PERTURB) || status=1; \
	exit $$status

# DROP MAP
# Static drop of the top's own cells at each rail from the level's sign-off run, the rails side by side,
# red at the top's share of the limit (2.2% of 0.63 V).
.PHONY: top-drop-map
top-drop-map: $(TOP_BUILD)/drop_map.png

$(TOP_BUILD)/drop_map.png: build/signoff/$(TOP_LEVEL)/ir/VDD.voltage.csv build/signoff/$(TOP_LEVEL)/ir/VSS.voltage.csv scripts/drop_map.py
	python3 scripts/drop_map.py --voltage VDD $< --voltage VSS $(word 2,$^) --supply 0.63 --scale 2.2 --out $@

# CONGESTION MAP
# Usage over capacity of the top's global route at every gcell, the horizontal and the vertical layers side
# by side, with the partitions outlined. TOP_CONGESTION_STAGE=hold routes the hold stage's database again
# where detailed routing failed, and TOP_CONGESTION_DIR keeps the table and map out of the build folder.
TOP_CONGESTION_STAGE ?= route
TOP_CONGESTION_DIR ?= $(TOP_BUILD)
TOP_CONGESTION_TABLE := $(TOP_CONGESTION_DIR)/congestion_$(TOP_CONGESTION_STAGE).txt

.PHONY: top-congestion-map
top-congestion-map: $(TOP_CONGESTION_DIR)/congestion.png

$(TOP_CONGESTION_TABLE): $(TOP_BUILD)/$(TOP_CONGESTION_STAGE).odb flow/toa_combiner/congestion.tcl
	mkdir -p $(TOP_CONGESTION_DIR)/logs
	$(TOP_ENV) CONGESTION_STAGE=$(TOP_CONGESTION_STAGE) CONGESTION_TABLE=$@ $(PNR) flow/toa_combiner/congestion.tcl \
	  > $(TOP_CONGESTION_DIR)/logs/congestion_$(TOP_CONGESTION_STAGE).log 2>&1 \
	  || { tail -20 $(TOP_CONGESTION_DIR)/logs/congestion_$(TOP_CONGESTION_STAGE).log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) (STA|ODB)-' $(TOP_CONGESTION_DIR)/logs/congestion_$(TOP_CONGESTION_STAGE).log \
	  || { echo "congestion: warnings above"; exit 1; }
	@grep '^congestion:' $(TOP_CONGESTION_DIR)/logs/congestion_$(TOP_CONGESTION_STAGE).log

$(TOP_CONGESTION_DIR)/congestion.png: $(TOP_CONGESTION_TABLE) scripts/congestion_map.py
	python3 scripts/congestion_map.py $< --out $@

# PORT GROUPS
# Worst setup and hold of each port group in both modes at SS and FF, timed by the flow's timer on sign-off's
# extraction of the level and with the partition's views from sign-off's extraction, for the specification's
# port section. The level's sign-off run must stand before it.
TOP_PORT_SIGNOFF ?= build/signoff/$(TOP_LEVEL)

.PHONY: top-port-groups
top-port-groups: $(TOP_BUILD)/port_groups.rpt

$(TOP_BUILD)/port_groups.rpt: $(TOP_BUILD)/finish.odb flow/toa_combiner/port_groups.tcl $(TOP_PORT_SIGNOFF)/report.json
	rm -f $@.new
	for mode in func shift; do \
	  for corner in slow:SS fast:FF; do \
	    log=$(TOP_BUILD)/logs/port_groups_$${mode}_$${corner%%:*}.log; \
	    $(TOP_ENV) CHAIN_LIB=$(CHAIN_BUILD)/views/toa_chain_slow_modes.lib CHAIN_FAST_LIB=$(CHAIN_BUILD)/views/toa_chain_fast_modes.lib \
	      PORT_MODE=$$mode PORT_CORNER=$${corner%%:*} PORT_SPEF=$(TOP_PORT_SIGNOFF)/parasitics/$${corner##*:}.spef \
	      $(PNR) flow/toa_combiner/port_groups.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^ports:' $$log >> $@.new; \
	  done; \
	done
	test $$(grep -c '^ports:' $@.new) -eq 36
	mv $@.new $@
	cat $@
