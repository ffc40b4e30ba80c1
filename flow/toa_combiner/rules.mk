# TOP LEVEL
TOP_BUILD := build/toa_combiner
TOP_FUNC_SDC := constraints/toa_combiner_func.sdc
TOP_RTL := rtl/toa_pkg.sv $(filter-out rtl/toa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP_BUILD)/synth/toa_combiner.v
TOP_FLOW := flow/toa_combiner/settings.tcl flow/toa_combiner/views.tcl flow/common/cells.tcl flow/common/scan.tcl

# The partition enters the top by its abstract and slow-corner timing view. TOP_CHAIN_VIEWS = typical
# derates an abstract that was written at one corner alone as a typical-only view.
TOP_CHAIN_LEF ?= build/toa_chain/toa_chain.lef
TOP_CHAIN_LIB ?= build/toa_chain/toa_chain_slow.lib
TOP_CHAIN_VIEWS ?= corners

TOP_ENV := KIT_DIR=$(KIT_DIR) OUT_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) THREADS=$(THREADS) \
           CHAIN_LEF=$(TOP_CHAIN_LEF) CHAIN_LIB=$(TOP_CHAIN_LIB) CHAIN_VIEWS=$(TOP_CHAIN_VIEWS)

.PHONY: top top-synth top-floorplan top-power top-global-place top-place top-bumps top-ir top-picture clean-top
top: top-place top-ir top-picture

# SYNTHESIS
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) flow/common/cells.tcl $(TOP_CHAIN_LIB) $(KIT_DIR)/.done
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
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/power.odb
$(TOP_BUILD)/detail_place.odb: $(TOP_BUILD)/global_place.odb

$(TOP_BUILD)/%.odb: flow/toa_combiner/%.tcl $(TOP_FLOW) $(TOP_FUNC_SDC)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(PNR) flow/toa_combiner/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$*.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) (STA|ODB|PDN|PPL)-' $(TOP_BUILD)/logs/$*.log || { echo "$*: warnings above"; exit 1; }
	@grep -E '^(die|scan|tns|wns|worst slack)' $(TOP_BUILD)/logs/$*.log || true

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/detail_place.odb

# PLACEMENT REPORT
$(TOP_BUILD)/place_setup.rpt: $(TOP_BUILD)/detail_place.odb flow/toa_combiner/report_place.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/report_place.tcl > $(TOP_BUILD)/logs/report_place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_place.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(TOP_BUILD)/logs/report_place.log || { echo "report_place: warnings above"; exit 1; }
	@grep -E '^(tns|wns|worst slack|Design area)' $(TOP_BUILD)/logs/report_place.log

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-power: $(TOP_BUILD)/power.odb
top-global-place: $(TOP_BUILD)/global_place.odb
top-place: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/place_setup.rpt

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
	cp $< signoff/toa_combiner.bumps.toml

top-ir: $(TOP_BUILD)/ir.rpt

$(TOP_BUILD)/ir.rpt: $(TOP_BUILD)/detail_place.odb $(TOP_BUILD)/power_sources.toml flow/toa_combiner/ir.tcl
	$(TOP_ENV) $(PNR) flow/toa_combiner/ir.tcl > $(TOP_BUILD)/logs/ir.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/ir.log; exit 1; }
	@cat $@

# PICTURE
top-picture: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/toa_combiner/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE=$@ $(PICTURE) flow/toa_combiner/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	test -s $@

clean-top:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.rpt $(TOP_BUILD)/*.png $(TOP_BUILD)/*.toml \
	  $(TOP_BUILD)/*.vsrc $(TOP_BUILD)/*.csv
