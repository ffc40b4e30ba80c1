# PROJECT CHECKS
# Each check prints one verdict line with its figure and fails on a miss or when it cannot run. Each
# *-case target runs a check on its bad input in tests/cases and passes only when the check fails there.
# Every check reads the builds and sign-off runs of the grade that GRADE selects, and writes into a folder
# of that grade.
CHECKS_BUILD := build/checks$(GRADE_SUFFIX)
CHECKS_SIGNOFF := build/signoff
# Every top has revision 1's function, so the checks read its design file, whose RTL is patched copies
# (make eco-sources).
CHECKS_DESIGN ?= designs/toa_combiner_eco1.json
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
CHECKS_CELLS := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
CHECKS_BENCH := tb/models/fakeram7_256x32.sv scripts/checks/toa_read_probe.sv scripts/checks/toa_check_bench.sv

CHECK_CHAIN_DEF = $(firstword $(wildcard $(CHAIN_BUILD)/final.def) $(CHAIN_BUILD)/placed.def)
CHECK_TOP_DEF = $(firstword $(wildcard $(TOP_BUILD)/final.def) $(TOP_BUILD)/placed.def)
CHECK_CHAIN_ROUTED = $(wildcard $(CHAIN_BUILD)/final.def)
CHECK_TOP_ROUTED = $(wildcard $(TOP_BUILD)/final.def)

.PHONY: checks checks-cases check-four-state check-reset-bypass check-latency check-vt-mix check-utilization \
        check-channels check-layers check-drop-sum check-flat-timing check-four-state-case check-reset-bypass-case \
        check-latency-case check-vt-mix-case check-utilization-case check-channels-case check-layers-case \
        check-drop-sum-case check-flat-timing-case check-scan-shift check-scan-shift-partition check-scan-shift-top \
        check-scan-shift-case check-memory-map check-memory-map-case check-spares check-spares-case check-outline \
        check-outline-case check-port-registers check-port-registers-case

checks: check-four-state check-reset-bypass check-latency check-vt-mix check-utilization check-channels check-layers \
        check-drop-sum check-flat-timing check-scan-shift check-withdrawn check-memory-map check-spares check-port-registers

checks-cases: check-four-state-case check-reset-bypass-case check-latency-case check-vt-mix-case check-utilization-case \
              check-channels-case check-layers-case check-drop-sum-case check-flat-timing-case check-scan-shift-case \
              check-memory-map-case check-spares-case check-outline-case check-port-registers-case

# SIMULATION
# $(1) check, $(2) run name, $(3) design files. The cell models come last, since their timescale would
# otherwise carry into the files after them.
define checks_simulate
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(3) $(CHECKS_BENCH) $(foreach cells,$(CHECKS_CELLS),"$(SIM_LIBRARY) $(cells)") \
	  "$(SIM_TOP) toa_check_bench" > $(CHECKS_BUILD)/$(2).f
	$(SIM) $(SIM_FILES) $(CHECKS_BUILD)/$(2).f +check=$(1) > $(CHECKS_BUILD)/$(2).log 2>&1; \
	  status=$$?; \
	  grep -E '^$(1): (PASS|FAIL)' $(CHECKS_BUILD)/$(2).log || { tail -5 $(CHECKS_BUILD)/$(2).log; echo "$(1): FAIL no verdict"; }; \
	  test $$status -eq 0 && grep -q '^$(1): PASS' $(CHECKS_BUILD)/$(2).log
endef

check-four-state: $(KIT_DIR)/.done
	$(call checks_simulate,four_state,four_state,$(CHECKS_RTL))

# In test mode each reset must reach its domain without the synchronizer's delay.
check-reset-bypass: $(KIT_DIR)/.done
	$(call checks_simulate,reset_bypass,reset_bypass,$(CHECKS_RTL))

check-latency: $(KIT_DIR)/.done
	$(call checks_simulate,latency,latency,$(CHECKS_RTL))

check-four-state-case check-reset-bypass-case check-latency-case: check-%-case: $(KIT_DIR)/.done
	mkdir -p $(CHECKS_BUILD)/cases
	@check=$(subst -,_,$*); \
	  case_patch=$(firstword $(wildcard tests/cases/$(subst -,_,$*)_*.patch)); \
	  target=$$(sed -n 's|^--- \([^[:space:]]*\).*|\1|p' $$case_patch | head -1); \
	  patch -s -o - $$target $$case_patch > $(CHECKS_BUILD)/cases/$$(basename $$target) || exit 1; \
	  for file in $(CHECKS_RTL) $(CHECKS_BENCH); do \
	    if [ $$file = $$target ]; then echo $(CHECKS_BUILD)/cases/$$(basename $$target); else echo $$file; fi; \
	  done > $(CHECKS_BUILD)/$${check}_case.f; \
	  printf '%s\n' $(foreach cells,$(CHECKS_CELLS),"$(SIM_LIBRARY) $(cells)") "$(SIM_TOP) toa_check_bench" \
	    >> $(CHECKS_BUILD)/$${check}_case.f; \
	  if $(SIM) $(SIM_FILES) $(CHECKS_BUILD)/$${check}_case.f +check=$$check > $(CHECKS_BUILD)/$${check}_case.log 2>&1; then \
	    echo "$$check passed $$case_patch"; exit 1; \
	  fi; \
	  grep -E "^$$check: FAIL" $(CHECKS_BUILD)/$${check}_case.log \
	    || { tail -5 $(CHECKS_BUILD)/$${check}_case.log; echo "$$check failed $$case_patch without its verdict"; exit 1; }; \
	  echo "$$check refuses $$case_patch"

# CELLS AND VT MIX
check-vt-mix:
	python3 scripts/checks/vt_mix.py --partition $(CHECK_CHAIN_DEF) --top $(CHECK_TOP_DEF)

check-vt-mix-case:
	@if python3 scripts/checks/vt_mix.py --partition tests/cases/vt_mix_chain.def --top tests/cases/vt_mix_top.def; then \
	  echo "vt_mix passed tests/cases/vt_mix_*.def"; exit 1; \
	else \
	  echo "vt_mix refuses tests/cases/vt_mix_*.def"; \
	fi

# FLOORPLAN, CHANNELS AND LAYERS
# The check reads the flow's floorplan as it stands and never rebuilds it.
check-utilization:
	mkdir -p $(CHECKS_BUILD)
	FLOORPLAN=$(CHAIN_BUILD)/floorplan.odb SPARES=$(CHAIN_BUILD)/spares.def KIT_DIR=$(KIT_DIR) $(PNR) scripts/checks/utilization.tcl \
	  > $(CHECKS_BUILD)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization:' $(CHECKS_BUILD)/utilization.log || tail -5 $(CHECKS_BUILD)/utilization.log; \
	  test $$status -eq 0 && grep -q '^utilization: PASS' $(CHECKS_BUILD)/utilization.log

# Two bad inputs: a floorplan far from the planned utilization, and spares over their budget.
check-utilization-case: $(KIT_DIR)/.done $(CHAIN_BUILD)/floorplan.odb
	@mkdir -p $(CHECKS_BUILD)
	@if FLOORPLAN=tests/cases/utilization_floorplan.def SPARES=tests/cases/utilization_spares.def KIT_DIR=$(KIT_DIR) \
	    $(PNR) scripts/checks/utilization.tcl > $(CHECKS_BUILD)/utilization_case.log 2>&1; then \
	  echo "utilization passed tests/cases/utilization_floorplan.def"; exit 1; \
	fi; \
	grep '^utilization: FAIL' $(CHECKS_BUILD)/utilization_case.log \
	  && echo "utilization refuses tests/cases/utilization_floorplan.def"
	@if FLOORPLAN=$(CHAIN_BUILD)/floorplan.odb SPARES=tests/cases/utilization_spares.def KIT_DIR=$(KIT_DIR) \
	    $(PNR) scripts/checks/utilization.tcl > $(CHECKS_BUILD)/utilization_spares_case.log 2>&1; then \
	  echo "utilization passed tests/cases/utilization_spares.def"; exit 1; \
	fi; \
	grep '^utilization: FAIL' $(CHECKS_BUILD)/utilization_spares_case.log \
	  && echo "utilization refuses tests/cases/utilization_spares.def"

check-channels:
	python3 scripts/checks/floorplan.py --check channels --top $(CHECK_TOP_DEF) --partition $(CHECK_CHAIN_DEF)

check-layers:
	python3 scripts/checks/floorplan.py --check layers $(addprefix --partition-routed ,$(CHECK_CHAIN_ROUTED)) \
	  $(addprefix --top-routed ,$(CHECK_TOP_ROUTED))

check-channels-case:
	@if python3 scripts/checks/floorplan.py --check channels --top tests/cases/floorplan_top.def \
	    --partition tests/cases/floorplan_chain.def; then \
	  echo "channels passed tests/cases/floorplan_top.def"; exit 1; \
	else \
	  echo "channels refuses tests/cases/floorplan_top.def"; \
	fi

check-layers-case:
	@if python3 scripts/checks/floorplan.py --check layers --partition-routed tests/cases/floorplan_chain.def \
	    --top-routed tests/cases/floorplan_chain.def; then \
	  echo "layers passed tests/cases/floorplan_chain.def"; exit 1; \
	else \
	  echo "layers refuses tests/cases/floorplan_chain.def"; \
	fi

# OUTLINE
# The die width and the result and AHB pin row under the spine, for a derivative top. The released tops are
# wider than the default bound by design, so the check stays out of the checks list.
OUTLINE_MAX_WIDTH ?= 250
OUTLINE_PIN_MARGIN ?= 0

check-outline:
	python3 scripts/checks/floorplan.py --check outline --top $(CHECK_TOP_DEF) --partition $(CHECK_CHAIN_DEF) \
	  --max-width $(OUTLINE_MAX_WIDTH) --pin-margin $(OUTLINE_PIN_MARGIN)

# The bad inputs are a four-row top with the released grades' 38.472 um spine, which makes the die too wide,
# and one whose pin row runs past both edges of its spine. Both are edits of floorplan_tall_top.def, which
# passes the channels and outline checks.
check-outline-case:
	@status=0; \
	for case in "outline_wide_top:die wider than $(OUTLINE_MAX_WIDTH) um" \
	    "outline_pins_top:2 of 5 result and AHB pins outside the spine"; do \
	  layout=tests/cases/$${case%%:*}.def; \
	  if output=$$(python3 scripts/checks/floorplan.py --check outline --top $$layout \
	      --partition tests/cases/floorplan_tall_chain.def --max-width $(OUTLINE_MAX_WIDTH) --pin-margin 0); then \
	    echo "$$output"; echo "outline passed $$layout"; status=1; \
	  elif echo "$$output" | grep -E '^outline: FAIL' | grep -qF "$${case#*:}"; then \
	    echo "$$output" | grep '^outline: FAIL'; echo "outline refuses $$layout"; \
	  else \
	    echo "$$output"; echo "outline refused $$layout for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# PORT REGISTERS
# The top's registers on the result and AHB ports, found by tracing each pin's net in the final netlist,
# against their pins in the final layout. No register takes write data above bit 15, the slave decodes only
# ahb_htrans[1] and read data above bit 16 is always 0, so those ports have no register. The AHB budgets
# leave wire for more than any distance on the die, so the result ports bind.
PORT_REGISTERS_MAX_UM ?= 100
PORT_REGISTERS_AHB_MAX_UM ?= 700
PORT_REGISTERS_UNUSED := ahb_htrans[0] ahb_hwdata[31:16] ahb_hrdata[31:17]
PORT_REGISTERS_LIBS = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

# $(1) netlist, $(2) DEF
check_port_registers = python3 scripts/checks/port_registers.py --netlist $(1) --def $(2) \
  $(addprefix --lef ,$(CHAIN_LEFS)) $(addprefix --liberty ,$(PORT_REGISTERS_LIBS)) --max-distance-um $(PORT_REGISTERS_MAX_UM) \
  --ahb-max-distance-um $(PORT_REGISTERS_AHB_MAX_UM)

check-port-registers: $(KIT_DIR)/.done
	$(call check_port_registers,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.def) --lef $(TOP_CHAIN_LEF) \
	  --liberty $(TOP_CHAIN_LIB) $(foreach port,$(PORT_REGISTERS_UNUSED),--unused '$(port)')

# A small top with three result and two AHB registers near their pins passes. The bad inputs are its layout
# with one result register moved about 350 um from its pin, its netlist with the write data's register fed
# from a tie, and its netlist with an assign statement that the reader does not take.
PORT_REGISTERS_CASE := tests/cases/port_registers

check-port-registers-case: $(KIT_DIR)/.done
	@status=0; \
	for case in "top.v:top.def:PASS" "top.v:far.def:FAIL result outputs: .*; 1 register over" \
	    "unreached.v:top.def:FAIL AHB inputs: .*; ahb_hwdata\[0\] reaches no register" \
	    "unparsed.v:top.def:FAIL cannot parse line"; do \
	  netlist=$(PORT_REGISTERS_CASE)/$${case%%:*}; rest=$${case#*:}; \
	  layout=$(PORT_REGISTERS_CASE)/$${rest%%:*}; verdict=$${rest#*:}; \
	  output=$$($(call check_port_registers,$$netlist,$$layout) --unused 'ahb_hwdata[1]' --unused 'ahb_hrdata[1]'); \
	  passed=$$?; \
	  if [ "$$verdict" = PASS ]; then \
	    if [ $$passed -eq 0 ]; then \
	      echo "$$output" | tail -1; echo "port_registers passes $$netlist with $$layout"; \
	    else \
	      echo "$$output"; echo "port_registers refused the good input $$netlist with $$layout"; status=1; \
	    fi; \
	  elif [ $$passed -eq 0 ]; then \
	    echo "$$output"; echo "port_registers passed $$netlist with $$layout"; status=1; \
	  elif echo "$$output" | grep -Eq "^port_registers: $$verdict"; then \
	    echo "$$output" | grep -E "^port_registers: $$verdict"; echo "port_registers refuses $$netlist with $$layout"; \
	  else \
	    echo "$$output"; echo "port_registers refused $$netlist with $$layout for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# SPARE CELLS
# Each level's final DEF against the group count and distance in its own settings and the mix in the cell
# choice.
# $(1) levels, each as its name, DEF and settings
check_spares = python3 scripts/checks/spares.py --grade $(GRADE) --shape $(TOP_SHAPE) --cells flow/common/cells.tcl \
  $(addprefix --lef ,$(CHAIN_LEFS)) $(foreach level,$(1),--level $(subst :, ,$(level)))

# An ECO'd top (TOP_LEVEL ending in _eco1) has used spares, and the kinds it used are judged against the
# bound that remains for them.
SPARES_REMAINING = $(if $(filter %_eco1,$(TOP_LEVEL)),--remaining $(TOP_LEVEL) eco/spares.tcl)

check-spares:
	$(call check_spares,$(CHAIN_LEVEL):$(CHAIN_BUILD)/final.def:$(CHAIN_SETTINGS) \
	  $(TOP_LEVEL):$(TOP_BUILD)/final.def:flow/toa_combiner/settings.tcl) $(SPARES_REMAINING)

# The bad inputs are made from the partition's final DEF: one without its XOR2x1 spares, and one with
# every spare moved to the west end of the lowest row. Two more come from the grade's ECO'd top: one with a
# further NAND2x1 spare of the south margin used, judged with the remaining bound, and the top as built,
# judged without it.
SPARES_CASES = $(CHECKS_BUILD)/cases/spares
SPARES_ECO_LEVEL = $(patsubst %_eco1_eco1,%_eco1,$(TOP_LEVEL)_eco1)

check-spares-case:
	@mkdir -p $(SPARES_CASES)
	@status=0; \
	for case in "drop_kind:--drop-kind XOR2x1:$(CHAIN_LEVEL) XOR2x1 found 0 of" \
	    "corner:--corner:$(CHAIN_LEVEL) [A-Za-z0-9]+ largest distance [0-9.]+ um over"; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; reason=$${rest#*:}; \
	  python3 tests/cases/spares/bad_layout.py --def $(CHAIN_BUILD)/final.def $$options --out $(SPARES_CASES)/$$name.def \
	    || { echo "check-spares has no bad input $$name"; status=1; continue; }; \
	  if $(call check_spares,$(CHAIN_LEVEL):$(SPARES_CASES)/$$name.def:$(CHAIN_SETTINGS)) > $(SPARES_CASES)/$$name.log; then \
	    echo "check-spares passed the bad input $$name"; status=1; \
	  elif grep -E "^check-spares: FAIL .*$$reason" $(SPARES_CASES)/$$name.log; then \
	    echo "check-spares refuses the bad input $$name (tests/cases/spares/bad_layout.py $$options)"; \
	  else \
	    tail -3 $(SPARES_CASES)/$$name.log; echo "check-spares refused $$name for another reason"; status=1; \
	  fi; \
	done; \
	for case in "eco_used:--use spare_029_06_NAND2x1:--remaining $(SPARES_ECO_LEVEL) eco/spares.tcl:$(SPARES_ECO_LEVEL) NAND2x1 largest distance [0-9.]+ um over" \
	    "eco_unbounded:::$(SPARES_ECO_LEVEL) [0-9]+ spares are used and no remaining bound is given"; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; rest=$${rest#*:}; remaining=$${rest%%:*}; \
	  reason=$${rest#*:}; layout=build/$(SPARES_ECO_LEVEL)/final.def; \
	  if [ -n "$$options" ]; then \
	    layout=$(SPARES_CASES)/$$name.def; \
	    python3 tests/cases/spares/bad_layout.py --def build/$(SPARES_ECO_LEVEL)/final.def $$options --out $$layout \
	      || { echo "check-spares has no bad input $$name"; status=1; continue; }; \
	  fi; \
	  if $(call check_spares,$(SPARES_ECO_LEVEL):$$layout:flow/toa_combiner/settings.tcl) $$remaining \
	      > $(SPARES_CASES)/$$name.log; then \
	    echo "check-spares passed the bad input $$name"; status=1; \
	  elif grep -E "^check-spares: FAIL .*$$reason" $(SPARES_CASES)/$$name.log; then \
	    echo "check-spares refuses the bad input $$name ($(SPARES_ECO_LEVEL)$${options:+, tests/cases/spares/bad_layout.py $$options}$${remaining:+, $$remaining})"; \
	  else \
	    tail -3 $(SPARES_CASES)/$$name.log; echo "check-spares refused $$name for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# IR DROP OVER BOTH LEVELS
# The targets hold at SS. DROP_SUM_CORNER = TT sums the typical runs for comparison. Each level's run must
# be the grade's own, by its folder and by the name in its report.
DROP_SUM_CORNER ?= SS
DROP_SUM_RUNS ?= $(CHECKS_SIGNOFF)

check-drop-sum:
	python3 scripts/checks/drop_sum.py --partition '$(DROP_SUM_RUNS)/$(CHAIN_LEVEL)/report.json' --partition-level $(CHAIN_LEVEL) \
	  --top '$(DROP_SUM_RUNS)/$(TOP_LEVEL)/report.json' --top-level $(TOP_LEVEL) --corner $(DROP_SUM_CORNER)

# The bad inputs are a partition over its share at SS, two levels within their shares at TT alone, and the
# 1.1 GHz runs read as those of the 1.2 GHz grade.
check-drop-sum-case:
	@status=0; \
	for case in "drop_sum:FAIL 3.100% on VDD:toa_chain" "drop_sum_typical:FAIL the partition's power and drop are at TT:toa_chain" \
	    "drop_sum:FAIL tests/cases/drop_sum/toa_chain/report.json is a run of toa_chain, not of toa_chain_1200:toa_chain_1200"; do \
	  folder=tests/cases/$${case%%:*}; \
	  level=$${case##*:}; \
	  case=$${case%:*}; \
	  if output=$$(python3 scripts/checks/drop_sum.py --partition $$folder/toa_chain/report.json --partition-level $$level \
	      --top $$folder/toa_combiner/report.json); then \
	    echo "$$output"; echo "drop_sum passed $$folder"; status=1; \
	  elif echo "$$output" | grep -qF "drop_sum: $${case#*:}"; then \
	    echo "drop_sum refuses $$folder: $$(echo "$$output" | tail -1)"; \
	  else \
	    echo "$$output"; echo "drop_sum refused $$folder for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status

# FLAT TIMING
# Both final netlists linked into one design, one session a mode and corner, as the hand-off's flat reading
# does: each level with sign-off's extraction of that corner, and the port budgets counted from the
# reference registers that sign-off's run of the top took (its effective constraints). A missing
# extraction or reference fails, and so does a sign-off run of another layout.
CHECK_FLAT_CORNERS := SS:slow TT:typical FF:fast
CHECK_CHAIN_SIGNOFF = $(CHECKS_SIGNOFF)/$(CHAIN_LEVEL)
CHECK_TOP_SIGNOFF = $(CHECKS_SIGNOFF)/$(TOP_LEVEL)
CHECK_FLAT_ENV = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(CHAIN_BUILD) DESIGN=toa_chain SETTINGS=$(CHAIN_SETTINGS) THREADS=$(THREADS) \
                 CHAIN_NETLIST=$(CHAIN_BUILD)/final.v TOP_NETLIST=$(TOP_BUILD)/final.v

# $(1) sign-off level, $(2) its build, $(3) design
check_extraction = python3 scripts/checks/signoff_extraction.py --level $(1) --report $(CHECKS_SIGNOFF)/$(1)/report.json \
  --layout $(2)/final.def --design $(3) $(foreach corner,$(CHECK_FLAT_CORNERS),--spef $(CHECKS_SIGNOFF)/$(1)/parasitics/$(firstword $(subst :, ,$(corner))).spef)

.PHONY: check-signoff-extraction check-flat-timing-flow-estimate
check-signoff-extraction:
	@$(call check_extraction,$(CHAIN_LEVEL),$(CHAIN_BUILD),toa_chain)
	@$(call check_extraction,$(TOP_LEVEL),$(TOP_BUILD),toa_combiner)

# $(1) log, $(2) the session's own environment. Sets status to 1 on a failure.
check_flat_session = $(CHECK_FLAT_ENV) $(2) $(PNR) scripts/checks/flat_timing.tcl > $(1) 2>&1 || status=1; \
  grep '^flat_timing:' $(1) || { tail -5 $(1); echo "flat_timing: FAIL no verdict in $(1)"; status=1; }; \
  ! grep -E '\[(WARNING|ERROR) STA-' $(1) || { echo "flat_timing: FAIL timer warnings in $(1)"; status=1; }

check-flat-timing: check-signoff-extraction
	mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for mode in func shift; do \
	  for corner in $(CHECK_FLAT_CORNERS); do \
	    role=$${corner#*:}; corner=$${corner%:*}; \
	    $(call check_flat_session,$(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.log,MODE=$$mode CORNER=$$role \
	      SDC=constraints/toa_combiner_$$mode.sdc CHAIN_SPEF=$(CHECK_CHAIN_SIGNOFF)/parasitics/$$corner.spef \
	      TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$$corner.spef \
	      REFERENCE_SDC=$(CHECK_TOP_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	      CONSTRAINTS_COPY=$(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.sdc); \
	  done; \
	done; \
	exit $$status

# The flow's estimate, for a layout that has no sign-off run yet: the flow's own extraction of each level
# (final.spef, one for every corner) and the constraints' own choice of reference register, at SS and FF.
# It is never the figure that the documents quote.
check-flat-timing-flow-estimate:
	mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS:slow FF:fast; do \
	    role=$${corner#*:}; corner=$${corner%:*}; \
	    $(call check_flat_session,$(CHECKS_BUILD)/flat_timing_flow_estimate_$${mode}_$$corner.log,MODE=$$mode CORNER=$$role \
	      SDC=constraints/toa_combiner_$$mode.sdc CHAIN_SPEF=$(CHAIN_BUILD)/final.spef TOP_SPEF=$(TOP_BUILD)/final.spef \
	      REFERENCE_SDC=own CONSTRAINTS_COPY=none); \
	  done; \
	done; \
	exit $$status

# The bad inputs are a top that places one partition where eight belong, and effective constraints that
# name no reference register.
# $(1) name of the case, $(2) top netlist, $(3) effective constraints, $(4) the verdict's text
define check_flat_case
	@KIT_DIR=$(KIT_DIR) BUILD_DIR=$(CHAIN_BUILD) DESIGN=toa_chain SETTINGS=$(CHAIN_SETTINGS) THREADS=$(THREADS) \
	  CHAIN_NETLIST=tests/cases/flat_timing_chain.v CHAIN_SPEF=tests/cases/flat_timing.spef \
	  TOP_NETLIST=$(2) TOP_SPEF=tests/cases/flat_timing.spef MODE=func CORNER=slow \
	  SDC=constraints/toa_combiner_func.sdc REFERENCE_SDC=$(3) CONSTRAINTS_COPY=$(CHECKS_BUILD)/cases/flat_timing_$(1).sdc \
	  $(PNR) scripts/checks/flat_timing.tcl > $(CHECKS_BUILD)/cases/flat_timing_$(1).log 2>&1; \
	status=$$?; \
	grep '^flat_timing: FAIL' $(CHECKS_BUILD)/cases/flat_timing_$(1).log; \
	if [ $$status -eq 0 ]; then echo "flat_timing passed $(2) with $(3)"; exit 1; fi; \
	grep -q '^flat_timing: FAIL .*$(4)' $(CHECKS_BUILD)/cases/flat_timing_$(1).log \
	  || { tail -5 $(CHECKS_BUILD)/cases/flat_timing_$(1).log; echo "flat_timing failed $(1) without its verdict"; exit 1; }; \
	echo "flat_timing refuses $(2) with $(3)"
endef

check-flat-timing-case: $(KIT_DIR)/.done
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call check_flat_case,partitions,tests/cases/flat_timing_top.v,tests/cases/flat_timing_reference.sdc,1 partitions in the linked top)
	$(call check_flat_case,reference,tests/cases/flat_timing_top.v,tests/cases/flat_timing_no_reference.sdc,names no reference register)

# SCAN SHIFT
# Every chain of both levels is shifted in the stitched netlists with the kit's cell models. The kit models
# its cells at one threshold voltage only, so the other two are copies under their own names.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_KIT_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(KIT_DIR)/verilog/stdcell/empty.v)
SCAN_MODELS = $(SCAN_KIT_MODELS) $(foreach vt,L SL,$(patsubst $(KIT_DIR)/verilog/stdcell/%.v,$(SCAN_BUILD)/cells/%_$(vt).v,$(SCAN_KIT_MODELS)))
SCAN_BENCH := tb/models/fakeram7_256x32.sv scripts/checks/scan_shift_driver.sv
SCAN_CHAIN_NETLIST := $(CHAIN_BUILD)/final.v
SCAN_TOP_NETLIST = $(firstword $(wildcard $(TOP_BUILD)/final.v) $(SCAN_BUILD)/toa_combiner.v)

$(SCAN_BUILD)/cells/.done: $(KIT_DIR)/.done
	test -n "$(SCAN_KIT_MODELS)"
	mkdir -p $(@D)
	for model in $(SCAN_KIT_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# $(1) level, $(2) run name, $(3) design top, $(4) bench, $(5) netlists, $(6) clocks. The trace sets the
# cycle counts and each clock's chains. The run fails unless both the simulation and the verdict pass.
define scan_shift_run
{ rm -f $(addprefix $(SCAN_BUILD)/$(2).,json args f log verdict) \
  && python3 scripts/checks/scan_shift.py trace --level $(1) --top $(3) $(addprefix --netlist ,$(5)) \
    $(addprefix --cells ,$(SCAN_MODELS) tb/models/fakeram7_256x32.sv) $(addprefix --clock ,$(6)) \
    --trace $(SCAN_BUILD)/$(2).json --plusargs $(SCAN_BUILD)/$(2).args \
  && { printf '%s\n' $(5) $(SCAN_BENCH) scripts/checks/$(4).sv; \
       for model in $(SCAN_MODELS); do echo "$(SIM_LIBRARY) $$model"; done; \
       echo "$(SIM_TOP) $(4)"; cat $(SCAN_BUILD)/$(2).args; } > $(SCAN_BUILD)/$(2).f \
  && { $(SIM) $(SIM_FILES) $(SCAN_BUILD)/$(2).f > $(SCAN_BUILD)/$(2).log 2>&1; \
       status=$$?; \
       python3 scripts/checks/scan_shift.py verdict --trace $(SCAN_BUILD)/$(2).json --log $(SCAN_BUILD)/$(2).log \
         > $(SCAN_BUILD)/$(2).verdict; \
       verdict=$$?; \
       test $$status -eq 0 || { tail -5 $(SCAN_BUILD)/$(2).log; echo "scan_shift: FAIL the simulation ended with $$status"; }; \
       test $$status -eq 0 && test $$verdict -eq 0; }; }
endef

check-scan-shift: check-scan-shift-partition check-scan-shift-top

check-scan-shift-partition: $(SCAN_BUILD)/cells/.done
	@$(call scan_shift_run,partition,partition,toa_chain,scan_shift_chain_bench,$(SCAN_CHAIN_NETLIST),clk_core); \
	  status=$$?; \
	  cat $(SCAN_BUILD)/partition.verdict 2>/dev/null; \
	  exit $$status

# Until the top is routed, its chains are read from the netlist of its placed database.
check-scan-shift-top: $(SCAN_BUILD)/cells/.done
	$(if $(wildcard $(TOP_BUILD)/final.v),,DATABASE=$(TOP_BUILD)/detail_place.odb NETLIST=$(SCAN_BUILD)/toa_combiner.v \
	  $(PNR) scripts/checks/scan_shift_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_BUILD)/netlist.log; echo "scan_shift: FAIL no netlist of the top"; exit 1; })
	@$(call scan_shift_run,top,top,toa_combiner,scan_shift_top_bench,$(SCAN_TOP_NETLIST) $(SCAN_CHAIN_NETLIST),clk_core clk_fabric); \
	  status=$$?; \
	  cat $(SCAN_BUILD)/top.verdict 2>/dev/null; \
	  exit $$status

# The bad input is the partition's netlist with the scan enable of its first scan flop tied low, so that
# the chain takes functional data at that flop.
check-scan-shift-case: $(SCAN_BUILD)/cells/.done
	mkdir -p $(SCAN_BUILD)/cases
	sed -f tests/cases/scan_shift_broken_chain.sed $(SCAN_CHAIN_NETLIST) > $(SCAN_BUILD)/cases/toa_chain.v
	! cmp -s $(SCAN_CHAIN_NETLIST) $(SCAN_BUILD)/cases/toa_chain.v
	@if $(call scan_shift_run,partition,partition_case,toa_chain,scan_shift_chain_bench,$(SCAN_BUILD)/cases/toa_chain.v,clk_core) \
	    > /dev/null; then \
	  echo "scan_shift passed tests/cases/scan_shift_broken_chain.sed"; exit 1; \
	fi; \
	grep '^scan_shift: FAIL' $(SCAN_BUILD)/partition_case.verdict \
	  || { echo "scan_shift failed tests/cases/scan_shift_broken_chain.sed without its verdict"; exit 1; }; \
	echo "scan_shift refuses tests/cases/scan_shift_broken_chain.sed"

# MEMORY MAP
# The synthesized netlists are always read, the final ones once the levels are routed. MEMORY_MAP_NETLISTS
# adds further copies of either level, such as the hand-off netlists.
MEMORY_MAP_NETLISTS ?=
CHECK_MEMORY_MAP_NETLISTS = $(wildcard $(CHAIN_BUILD)/final.v $(TOP_BUILD)/final.v) \
                            $(CHAIN_BUILD)/synth/toa_chain.v $(TOP_BUILD)/synth/toa_combiner.v $(MEMORY_MAP_NETLISTS)

check-memory-map:
	python3 scripts/checks/memory_map.py --map doc/memory_map.rst $(CHECK_MEMORY_MAP_NETLISTS)

# The bad input is the map with one instance path that no netlist holds. A failure to read the netlists
# does not count as a refusal.
check-memory-map-case:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/checks/memory_map.py --map tests/cases/memory_map_wrong_instance.rst \
	    $(CHECK_MEMORY_MAP_NETLISTS) > $(CHECKS_BUILD)/memory_map_case.log 2>&1; then \
	  echo "memory_map passed tests/cases/memory_map_wrong_instance.rst"; exit 1; \
	fi; \
	grep -E '^memory_map: FAIL [0-9]+ mismatch' $(CHECKS_BUILD)/memory_map_case.log \
	  || { tail -5 $(CHECKS_BUILD)/memory_map_case.log; echo "memory_map failed without a mismatch"; exit 1; }; \
	echo "memory_map refuses tests/cases/memory_map_wrong_instance.rst"

# BOUNDARY TIMING
# The worst path through each partition pin, timed once with the partitions' views and once flat, at the
# slow and the fast corner, and the two readings compared. A report for the run records, not a gate. It
# reads what sign-off reads: sign-off's extraction of each level, the partition's views of both modes and
# the reference registers of the top's run. The flow's estimate reads the flow's extraction, the
# functional views that the top's layout was built on and the constraints' own reference registers.
BOUNDARY_BUILD := $(CHECKS_BUILD)/boundary
BOUNDARY_ENV = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(CHAIN_BUILD) DESIGN=toa_chain SETTINGS=$(CHAIN_SETTINGS) THREADS=$(THREADS) \
               CHAIN_NETLIST=$(CHAIN_BUILD)/final.v TOP_NETLIST=$(TOP_BUILD)/final.v CHAIN_LEF=$(TOP_CHAIN_LEF) \
               OUT_DIR=$(TOP_BUILD) NETLIST=$(TOP_BUILD)/final.v DATABASE=$(TOP_BUILD)/finish.odb SDC=$(TOP_FUNC_SDC)
BOUNDARY_SIGNOFF_INPUTS = CHAIN_LIB=$(CHAIN_BUILD)/views/toa_chain_$${role}_modes.lib \
                          CHAIN_SPEF=$(CHECK_CHAIN_SIGNOFF)/parasitics/$$corner.spef TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$$corner.spef \
                          REFERENCE_SDC=$(CHECK_TOP_SIGNOFF)/timing/func/$$corner/effective.sdc
BOUNDARY_FLOW_INPUTS = CHAIN_LIB=$(CHAIN_BUILD)/toa_chain_$$role.lib CHAIN_SPEF=$(CHAIN_BUILD)/final.spef \
                       TOP_SPEF=$(TOP_BUILD)/final.spef REFERENCE_SDC=own

# $(1) folder, $(2) inputs
define boundary_report
	mkdir -p $(1)
	@for corner in SS:slow FF:fast; do \
	  role=$${corner#*:}; corner=$${corner%:*}; \
	  for views in 1 0; do \
	    $(BOUNDARY_ENV) $(2) CORNER=$$role VIEWS=$$views CONSTRAINTS_COPY=$(1)/$${role}_$$views.sdc \
	      OUT=$(1)/$${role}_$$views.txt $(PNR) scripts/checks/boundary_slacks.tcl \
	      > $(1)/$${role}_$$views.log 2>&1 || { tail -5 $(1)/$${role}_$$views.log; exit 1; }; \
	  done; \
	  python3 scripts/checks/boundary_compare.py --views $(1)/$${role}_1.txt \
	    --flat $(1)/$${role}_0.txt --label $$role || exit 1; \
	done > $(1)/report.txt; \
	status=$$?; cat $(1)/report.txt; exit $$status
endef

.PHONY: boundary-report boundary-report-flow-estimate
boundary-report: check-signoff-extraction
	$(call boundary_report,$(BOUNDARY_BUILD),$(BOUNDARY_SIGNOFF_INPUTS))

boundary-report-flow-estimate:
	$(call boundary_report,$(CHECKS_BUILD)/boundary_flow_estimate,$(BOUNDARY_FLOW_INPUTS))
