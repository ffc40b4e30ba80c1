include tools/tools.mk

.DELETE_ON_ERROR:
.SUFFIXES:

KIT_DIR := build/kit
export KIT_DIR

# PARTITION
CHAIN_BUILD := build/toa_chain
CHAIN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/toa_chain.json"))["files"]))')
ifeq ($(strip $(CHAIN_RTL)),)
$(error no RTL files for toa_chain in designs/toa_chain.json)
endif
CHAIN_SDC := constraints/toa_chain.sdc
CHAIN_SETTINGS := flow/toa_chain/settings.tcl
CHAIN_NETLIST := $(CHAIN_BUILD)/synth/toa_chain.v
FLOW_COMMON := $(wildcard flow/common/*.tcl)
CHAIN_ENV := BUILD_DIR=$(CHAIN_BUILD) DESIGN=toa_chain SDC=$(CHAIN_SDC) SETTINGS=$(CHAIN_SETTINGS)

.PHONY: all kit synth place abstract picture equiv targets ci ci-flow check-withdrawn check-withdrawn-case clean-chain
all: place abstract picture

# KIT
kit: $(KIT_DIR)/.done

$(KIT_DIR)/.done: scripts/kit_setup.sh
	scripts/kit_setup.sh $(KIT_DIR)
	touch $@

# SYNTHESIS
synth: $(CHAIN_NETLIST)

$(CHAIN_NETLIST): $(CHAIN_RTL) $(CHAIN_SDC) $(SYNTH_SCRIPT) flow/common/cells.tcl $(KIT_DIR)/.done
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) top=toa_chain kit=$(KIT_DIR) "sources=$(CHAIN_RTL)" sdc=$(CHAIN_SDC) \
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
$(CHAIN_BUILD)/global_place.odb: $(CHAIN_BUILD)/scan_swap.odb
$(CHAIN_BUILD)/scan_stitch.odb: $(CHAIN_BUILD)/global_place.odb
$(CHAIN_BUILD)/detail_place.odb: $(CHAIN_BUILD)/scan_stitch.odb

$(CHAIN_BUILD)/%.odb: flow/toa_chain/%.tcl $(CHAIN_SETTINGS) $(FLOW_COMMON) $(CHAIN_SDC)
	mkdir -p $(CHAIN_BUILD)/logs $(CHAIN_BUILD)/reports
	$(CHAIN_ENV) $(PNR) flow/toa_chain/$*.tcl > $(CHAIN_BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(CHAIN_BUILD)/logs/$*.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(CHAIN_BUILD)/logs/$*.log || { echo "$*: constraint warnings above"; exit 1; }
	@grep -E '^(floorplan|macros|taps|pins|scan|check|placed):' $(CHAIN_BUILD)/logs/$*.log || true

$(CHAIN_BUILD)/placed.def: $(CHAIN_BUILD)/detail_place.odb

place: $(CHAIN_BUILD)/detail_place.odb

# ABSTRACT
# Until the partition is routed, its abstract and timing view come from the placed database.
CHAIN_ABSTRACT_STAGE := detail_place
CHAIN_ABSTRACT := $(CHAIN_BUILD)/toa_chain.lef $(CHAIN_BUILD)/toa_chain_slow.lib

abstract: $(CHAIN_ABSTRACT)

$(CHAIN_ABSTRACT) &: $(CHAIN_BUILD)/$(CHAIN_ABSTRACT_STAGE).odb flow/toa_chain/abstract.tcl
	$(CHAIN_ENV) ABSTRACT_STAGE=$(CHAIN_ABSTRACT_STAGE) $(PNR) flow/toa_chain/abstract.tcl \
	  > $(CHAIN_BUILD)/logs/abstract.log 2>&1 || { tail -20 $(CHAIN_BUILD)/logs/abstract.log; exit 1; }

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
picture: $(CHAIN_BUILD)/placed.png

$(CHAIN_BUILD)/placed.png: $(CHAIN_BUILD)/placed.def flow/toa_chain/picture.tcl
	BUILD_DIR=$(CHAIN_BUILD) $(PICTURE) flow/toa_chain/picture.tcl > $(CHAIN_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(CHAIN_BUILD)/logs/picture.log; exit 1; }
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
	scripts/check_withdrawn_macro.sh $(sort $(CHAIN_NETLIST) $(wildcard build/*/synth/*.v))

# The check must refuse the small netlist that instantiates the withdrawn shape.
check-withdrawn-case:
	@if scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v > /dev/null 2>&1; then \
	  echo "check_withdrawn_macro passed a netlist with a 256x64 instance"; exit 1; \
	else \
	  echo "check_withdrawn_macro refuses tests/cases/withdrawn_macro.v"; \
	fi

ci-flow: $(CHAIN_BUILD)/scan_stitch.odb check-withdrawn

ci: ci-flow targets equiv

clean-chain:
	rm -rf $(CHAIN_BUILD)

-include flow/toa_combiner/rules.mk
