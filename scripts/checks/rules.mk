# PROJECT CHECKS
# Each check prints one verdict line with its figure and fails on a miss or when it cannot run. Each
# *-case target runs a check on its bad input in tests/cases and passes only when the check fails there.
CHECKS_BUILD := build/checks
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/toa_combiner.json"))["files"]))')
CHECKS_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_BENCH := tb/models/fakeram7_256x32.sv scripts/checks/toa_read_probe.sv scripts/checks/toa_check_bench.sv

CHECK_CHAIN_DEF = $(firstword $(wildcard build/toa_chain/final.def) build/toa_chain/placed.def)
CHECK_TOP_DEF = $(firstword $(wildcard build/toa_combiner/final.def) build/toa_combiner/placed.def)
CHECK_CHAIN_ROUTED = $(wildcard build/toa_chain/final.def)
CHECK_TOP_ROUTED = $(wildcard build/toa_combiner/final.def)

.PHONY: checks checks-cases check-four-state check-latency check-vt-mix check-utilization check-channels \
        check-layers check-drop-sum check-flat-timing check-four-state-case check-latency-case check-vt-mix-case \
        check-utilization-case check-channels-case check-layers-case check-drop-sum-case check-flat-timing-case

checks: check-four-state check-latency check-vt-mix check-utilization check-channels check-layers check-drop-sum \
        check-flat-timing

checks-cases: check-four-state-case check-latency-case check-vt-mix-case check-utilization-case check-channels-case \
              check-layers-case check-drop-sum-case check-flat-timing-case

# SIMULATION
# $(1) check, $(2) run name, $(3) design files. The cell models come last, since their timescale would
# otherwise carry into the files after them.
define checks_simulate
	mkdir -p $(CHECKS_BUILD)
	printf '%s\n' $(3) $(CHECKS_BENCH) "$(SIM_LIBRARY) $(CHECKS_CELLS)" "$(SIM_TOP) toa_check_bench" > $(CHECKS_BUILD)/$(2).f
	$(SIM) $(SIM_FILES) $(CHECKS_BUILD)/$(2).f +check=$(1) > $(CHECKS_BUILD)/$(2).log 2>&1; \
	  status=$$?; \
	  grep -E '^$(1): (PASS|FAIL)' $(CHECKS_BUILD)/$(2).log || { tail -5 $(CHECKS_BUILD)/$(2).log; echo "$(1): FAIL no verdict"; }; \
	  test $$status -eq 0 && grep -q '^$(1): PASS' $(CHECKS_BUILD)/$(2).log
endef

check-four-state: $(KIT_DIR)/.done
	$(call checks_simulate,four_state,four_state,$(CHECKS_RTL))

check-latency: $(KIT_DIR)/.done
	$(call checks_simulate,latency,latency,$(CHECKS_RTL))

check-four-state-case check-latency-case: check-%-case: $(KIT_DIR)/.done
	mkdir -p $(CHECKS_BUILD)/cases
	@check=$(subst -,_,$*); \
	  case_patch=$(firstword $(wildcard tests/cases/$(subst -,_,$*)_*.patch)); \
	  target=$$(sed -n 's|^--- \([^[:space:]]*\).*|\1|p' $$case_patch | head -1); \
	  patch -s -o - $$target $$case_patch > $(CHECKS_BUILD)/cases/$$(basename $$target) || exit 1; \
	  for file in $(CHECKS_RTL) $(CHECKS_BENCH); do \
	    if [ $$file = $$target ]; then echo $(CHECKS_BUILD)/cases/$$(basename $$target); else echo $$file; fi; \
	  done > $(CHECKS_BUILD)/$${check}_case.f; \
	  printf '%s\n' "$(SIM_LIBRARY) $(CHECKS_CELLS)" "$(SIM_TOP) toa_check_bench" >> $(CHECKS_BUILD)/$${check}_case.f; \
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
	FLOORPLAN=build/toa_chain/floorplan.odb KIT_DIR=$(KIT_DIR) $(PNR) scripts/checks/utilization.tcl > $(CHECKS_BUILD)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization:' $(CHECKS_BUILD)/utilization.log || tail -5 $(CHECKS_BUILD)/utilization.log; \
	  test $$status -eq 0 && grep -q '^utilization: PASS' $(CHECKS_BUILD)/utilization.log

check-utilization-case: $(KIT_DIR)/.done
	@mkdir -p $(CHECKS_BUILD)
	@if FLOORPLAN=tests/cases/utilization_floorplan.def KIT_DIR=$(KIT_DIR) $(PNR) scripts/checks/utilization.tcl \
	    > $(CHECKS_BUILD)/utilization_case.log 2>&1; then \
	  echo "utilization passed tests/cases/utilization_floorplan.def"; exit 1; \
	fi; \
	grep '^utilization: FAIL' $(CHECKS_BUILD)/utilization_case.log \
	  && echo "utilization refuses tests/cases/utilization_floorplan.def"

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

# IR DROP OVER BOTH LEVELS
check-drop-sum:
	python3 scripts/checks/drop_sum.py

check-drop-sum-case:
	@if python3 scripts/checks/drop_sum.py --partition tests/cases/drop_sum/toa_chain/report.json \
	    --top tests/cases/drop_sum/toa_combiner/report.json; then \
	  echo "drop_sum passed tests/cases/drop_sum"; exit 1; \
	else \
	  echo "drop_sum refuses tests/cases/drop_sum"; \
	fi

# FLAT TIMING
# Both modes, each in a session of its own, since a session keeps the constraints it has read.
CHECK_FLAT_ENV := KIT_DIR=$(KIT_DIR) CHAIN_NETLIST=build/toa_chain/final.v CHAIN_SPEF=build/toa_chain/final.spef \
                  TOP_NETLIST=build/toa_combiner/final.v TOP_SPEF=build/toa_combiner/final.spef

check-flat-timing:
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	for mode in func shift; do \
	  $(CHECK_FLAT_ENV) MODE=$$mode SDC=constraints/toa_combiner_$$mode.sdc $(PNR) scripts/checks/flat_timing.tcl \
	    > $(CHECKS_BUILD)/flat_timing_$$mode.log 2>&1 || status=1; \
	  grep '^flat_timing:' $(CHECKS_BUILD)/flat_timing_$$mode.log \
	    || { tail -5 $(CHECKS_BUILD)/flat_timing_$$mode.log; echo "flat_timing: FAIL $$mode gave no verdict"; status=1; }; \
	done; \
	exit $$status

# The bad input is a top that places one partition where eight belong.
check-flat-timing-case: $(KIT_DIR)/.done
	@mkdir -p $(CHECKS_BUILD)
	@if KIT_DIR=$(KIT_DIR) CHAIN_NETLIST=tests/cases/flat_timing_chain.v CHAIN_SPEF=tests/cases/flat_timing.spef \
	    TOP_NETLIST=tests/cases/flat_timing_top.v TOP_SPEF=tests/cases/flat_timing.spef \
	    MODE=func SDC=constraints/toa_combiner_func.sdc $(PNR) scripts/checks/flat_timing.tcl \
	    > $(CHECKS_BUILD)/flat_timing_case.log 2>&1; then \
	  echo "flat_timing passed tests/cases/flat_timing_top.v"; exit 1; \
	fi; \
	grep '^flat_timing: FAIL' $(CHECKS_BUILD)/flat_timing_case.log \
	  && echo "flat_timing refuses tests/cases/flat_timing_top.v"
