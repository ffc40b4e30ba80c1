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

.PHONY: eco eco-gds eco-picture
eco: eco-sources eco-synth eco-gds eco-picture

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

eco-picture: $(ECO_BUILD)/routed.png

$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.def flow/toa_combiner/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE=$@ $(PICTURE) flow/toa_combiner/picture.tcl \
	  > $(ECO_BUILD)/logs/picture_routed.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/picture_routed.log; exit 1; }
	test -s $@

# BASE LAYOUTS
# The ECO starts from release 1.3's layouts, so the grade's partition and base top must come out of the flow
# as released, byte for byte.
ECO_RELEASE_MD5 := eco/release_1_3.md5

.PHONY: check-eco-base check-eco-base-case
check-eco-base:
	@status=0; \
	for layout in $(CHAIN_BUILD)/final.def $(TOP_BUILD)/final.def; do \
	  released=$$(awk -v path=$$layout '$$2 == path {print $$1}' $(ECO_RELEASE_MD5)); \
	  if [ -z "$$released" ]; then echo "check-eco-base: FAIL $(ECO_RELEASE_MD5) lists no $$layout"; status=1; continue; fi; \
	  if [ ! -s $$layout ]; then echo "check-eco-base: FAIL $$layout is missing"; status=1; continue; fi; \
	  built=$$(md5sum < $$layout | cut -d' ' -f1); \
	  if [ "$$built" = "$$released" ]; then echo "check-eco-base: PASS $$layout is release 1.3's ($$built)"; \
	  else echo "check-eco-base: FAIL $$layout is $$built, release 1.3's is $$released"; status=1; fi; \
	done; \
	exit $$status

# The bad input is the base top's DEF with one more space in its first line.
check-eco-base-case:
	@mkdir -p build/eco1/cases/$(TOP_LEVEL)
	@sed '1s/$$/ /' $(TOP_BUILD)/final.def > build/eco1/cases/$(TOP_LEVEL)/final.def
	@sed 's|  $(TOP_BUILD)/final.def$$|  build/eco1/cases/$(TOP_LEVEL)/final.def|' $(ECO_RELEASE_MD5) > build/eco1/cases/release.md5
	@if $(MAKE) --no-print-directory check-eco-base TOP_BUILD=build/eco1/cases/$(TOP_LEVEL) \
	    ECO_RELEASE_MD5=build/eco1/cases/release.md5 > build/eco1/cases/$(TOP_LEVEL).log 2>&1; then \
	  echo "check-eco-base passed a changed DEF"; exit 1; \
	elif grep -q "^check-eco-base: FAIL build/eco1/cases/$(TOP_LEVEL)/final.def is " build/eco1/cases/$(TOP_LEVEL).log; then \
	  echo "check-eco-base refuses a DEF that differs from release 1.3's by one byte"; \
	else \
	  cat build/eco1/cases/$(TOP_LEVEL).log; echo "check-eco-base failed without its verdict"; exit 1; \
	fi

# DRC OF THE ECO'D TOP
# The stand-in runs on the ECO'd top's clips in every window that holds a changed wire or via, and in the
# windows over a partition that no draw of the base top reached. Both lists are cut from the base top's window
# table, whose grid the ECO'd top shares.
ECO_DRC := build/eco_drc
ECO_DRC_TABLE := $(DRC_DRAWS)/$(TOP_LEVEL)_coverage.csv

.PHONY: eco-drc-windows eco-drc-windows-case
eco-drc-windows:
	@mkdir -p $(ECO_DRC)
	@test -s $(ECO_DRC_TABLE) || { echo "eco-drc-windows: no window table $(ECO_DRC_TABLE); run drc-coverage first"; exit 1; }
	python3 eco/changed_windows.py --base $(TOP_BUILD)/final.def --changed $(ECO_BUILD)/final.def --lef $(TOP_LEFS) \
	  --windows $(ECO_DRC_TABLE) --out $(ECO_DRC)/$(ECO_LEVEL)_changed.csv
	python3 eco/partition_windows.py --windows $(ECO_DRC_TABLE) --out $(ECO_DRC)/$(ECO_LEVEL)_partition_never.csv
	@status=0; \
	$(drc_windows) --gds $(ECO_BUILD)/final.gds --top toa_combiner --coverage $(ECO_DRC)/$(ECO_LEVEL)_changed.csv \
	  --out $(ECO_DRC)/stand_in/$(ECO_LEVEL)_changed || status=1; \
	$(drc_windows) --gds $(ECO_BUILD)/final.gds --top toa_combiner --coverage $(ECO_DRC)/$(ECO_LEVEL)_partition_never.csv \
	  --out $(ECO_DRC)/stand_in/$(ECO_LEVEL)_partition_never || status=1; \
	exit $$status

# The bad input is the base top itself, which holds no changed wire.
eco-drc-windows-case:
	@mkdir -p $(ECO_DRC)/cases
	@if python3 eco/changed_windows.py --base $(TOP_BUILD)/final.def --changed $(TOP_BUILD)/final.def --lef $(TOP_LEFS) \
	    --windows $(ECO_DRC_TABLE) --out $(ECO_DRC)/cases/unchanged.csv > $(ECO_DRC)/cases/unchanged.log 2>&1; then \
	  echo "changed_windows found changed windows in an unchanged layout"; exit 1; \
	elif grep -q '^changed_windows: FAIL .* has no wire that .* lacks' $(ECO_DRC)/cases/unchanged.log; then \
	  echo "changed_windows refuses a layout without a changed wire"; \
	else \
	  cat $(ECO_DRC)/cases/unchanged.log; echo "changed_windows failed without its verdict"; exit 1; \
	fi
