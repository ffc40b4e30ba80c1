# PROJECT CHECKS
# Each check prints one verdict line with its figure and fails on a miss or when it cannot run. Each
# *-case target runs a check on its bad input in tests/cases and passes only when the check fails there.
CHECKS_BUILD := build/checks
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/toa_combiner.json"))["files"]))')
CHECKS_CELLS := $(addprefix $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
CHECKS_BENCH := tb/models/fakeram7_256x32.sv scripts/checks/toa_read_probe.sv scripts/checks/toa_check_bench.sv

CHECK_CHAIN_DEF = $(firstword $(wildcard build/toa_chain/final.def) build/toa_chain/placed.def)
CHECK_TOP_DEF = $(firstword $(wildcard build/toa_combiner/final.def) build/toa_combiner/placed.def)
CHECK_CHAIN_ROUTED = $(wildcard build/toa_chain/final.def)
CHECK_TOP_ROUTED = $(wildcard build/toa_combiner/final.def)

.PHONY: checks checks-cases check-four-state check-reset-bypass check-latency check-vt-mix check-utilization \
        check-channels check-layers check-drop-sum check-flat-timing check-four-state-case check-reset-bypass-case \
        check-latency-case check-vt-mix-case check-utilization-case check-channels-case check-layers-case \
        check-drop-sum-case check-flat-timing-case check-scan-shift check-scan-shift-partition check-scan-shift-top \
        check-scan-shift-case check-memory-map check-memory-map-case

checks: check-four-state check-reset-bypass check-latency check-vt-mix check-utilization check-channels check-layers \
        check-drop-sum check-flat-timing check-scan-shift check-withdrawn check-memory-map

checks-cases: check-four-state-case check-reset-bypass-case check-latency-case check-vt-mix-case check-utilization-case \
              check-channels-case check-layers-case check-drop-sum-case check-flat-timing-case check-scan-shift-case \
              check-memory-map-case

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
# The targets hold at SS. DROP_SUM_CORNER = TT sums the typical runs for comparison.
DROP_SUM_CORNER ?= SS
DROP_SUM_RUNS ?= build/signoff*

check-drop-sum:
	python3 scripts/checks/drop_sum.py --partition '$(DROP_SUM_RUNS)/toa_chain/report.json' \
	  --top '$(DROP_SUM_RUNS)/toa_combiner/report.json' --corner $(DROP_SUM_CORNER)

# The bad inputs are a partition over its share at SS, and two levels within their shares at TT alone.
check-drop-sum-case:
	@status=0; \
	for case in "drop_sum:FAIL 3.100% on VDD" "drop_sum_typical:FAIL the partition's power and drop are at TT"; do \
	  folder=tests/cases/$${case%%:*}; \
	  if output=$$(python3 scripts/checks/drop_sum.py --partition $$folder/toa_chain/report.json \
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

# SCAN SHIFT
# Every chain of both levels is shifted in the stitched netlists with the kit's cell models. The kit models
# its cells at one threshold voltage only, so the other two are copies under their own names.
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_KIT_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(KIT_DIR)/verilog/stdcell/empty.v)
SCAN_MODELS = $(SCAN_KIT_MODELS) $(foreach vt,L SL,$(patsubst $(KIT_DIR)/verilog/stdcell/%.v,$(SCAN_BUILD)/cells/%_$(vt).v,$(SCAN_KIT_MODELS)))
SCAN_BENCH := tb/models/fakeram7_256x32.sv scripts/checks/scan_shift_driver.sv
SCAN_CHAIN_NETLIST := build/toa_chain/final.v
SCAN_TOP_NETLIST = $(firstword $(wildcard build/toa_combiner/final.v) $(SCAN_BUILD)/toa_combiner.v)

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
	$(if $(wildcard build/toa_combiner/final.v),,DATABASE=build/toa_combiner/detail_place.odb NETLIST=$(SCAN_BUILD)/toa_combiner.v \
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
CHECK_MEMORY_MAP_NETLISTS = $(wildcard build/toa_chain/final.v build/toa_combiner/final.v) \
                            build/toa_chain/synth/toa_chain.v build/toa_combiner/synth/toa_combiner.v $(MEMORY_MAP_NETLISTS)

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
# slow and the fast corner, and the two readings compared. A report for the run records, not a gate.
BOUNDARY_BUILD := build/checks/boundary
BOUNDARY_ENV = KIT_DIR=$(KIT_DIR) CHAIN_NETLIST=build/toa_chain/final.v CHAIN_SPEF=build/toa_chain/final.spef \
               CHAIN_LEF=$(TOP_CHAIN_LEF) TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
               SDC=$(TOP_FUNC_SDC)

.PHONY: boundary-report
boundary-report:
	mkdir -p $(BOUNDARY_BUILD)
	@for corner in slow fast; do \
	  for views in 1 0; do \
	    $(BOUNDARY_ENV) CORNER=$$corner VIEWS=$$views CHAIN_LIB=build/toa_chain/toa_chain_$$corner.lib \
	      OUT=$(BOUNDARY_BUILD)/$${corner}_$$views.txt $(PNR) scripts/checks/boundary_slacks.tcl \
	      > $(BOUNDARY_BUILD)/$${corner}_$$views.log 2>&1 || { tail -5 $(BOUNDARY_BUILD)/$${corner}_$$views.log; exit 1; }; \
	  done; \
	  python3 scripts/checks/boundary_compare.py --views $(BOUNDARY_BUILD)/$${corner}_1.txt \
	    --flat $(BOUNDARY_BUILD)/$${corner}_0.txt --label $$corner || exit 1; \
	done > $(BOUNDARY_BUILD)/report.txt; \
	status=$$?; cat $(BOUNDARY_BUILD)/report.txt; exit $$status
