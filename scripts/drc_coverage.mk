# DRC DRAWS
# Sign-off's drc check on further random draws of windows, and the windows that the draws cover together.
# `make -f scripts/drc_coverage.mk -j 2 drc-review` repeats every draw whose layouts changed in content.
# Keep -j at 2 or less, since each draw takes four cores.
DRC_DRAWS := build/drc_draws
DRC_CORES := 4
DRC_CHAIN_SEEDS ?= default 11 101 102 103 104 105 106 107 108 109 110 111 112 113 114 115
DRC_TOP_SEEDS ?= 101 102 103 104 105 106 107 108 default 11
DRC_LAYOUTS := build/toa_chain/final.def build/toa_chain/final.gds build/toa_combiner/final.def \
               build/toa_combiner/final.gds

drc_draw = $(DRC_DRAWS)/$(1)_$(if $(filter default,$(2)),default,s$(2))/report.json
DRC_CHAIN_DRAWS := $(foreach seed,$(DRC_CHAIN_SEEDS),$(call drc_draw,toa_chain,$(seed)))
DRC_TOP_DRAWS := $(foreach seed,$(DRC_TOP_SEEDS),$(call drc_draw,toa_combiner,$(seed)))

# Top draws go first, so that with two at a time the long ones run beside the partition's.
.PHONY: drc-draws drc-review drc-coverage drc-coverage-case drc-layouts
drc-draws: $(DRC_TOP_DRAWS) $(DRC_CHAIN_DRAWS)

# The checksum file changes only when a layout's content does, so a touched layout starts no draw again.
$(DRC_DRAWS)/layouts.md5: drc-layouts
	mkdir -p $(DRC_DRAWS)
	md5sum $(DRC_LAYOUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A draw whose verdict is FAIL still leaves its report for drc-coverage, which fails on it.
$(DRC_DRAWS)/%/report.json: $(DRC_DRAWS)/layouts.md5
	@run=$*; level=$${run%_*}; draw=$${run##*_}; \
	  case $$draw in default) seed= ;; *) seed="--seed $${draw#s}" ;; esac; \
	  date +%s > $(DRC_DRAWS)/$$run.start; \
	  echo "signoff run signoff/$$level.toml --only drc $$seed -j $(DRC_CORES) --out $(DRC_DRAWS)/$$run"; \
	  signoff run signoff/$$level.toml --only drc $$seed -j $(DRC_CORES) --out $(DRC_DRAWS)/$$run \
	    > $(DRC_DRAWS)/$$run.log 2>&1; \
	  tail -1 $(DRC_DRAWS)/$$run.log; \
	  test -s $@

drc-review: drc-draws
	$(MAKE) -f scripts/drc_coverage.mk drc-coverage

# Only finished draws are read, so the coverage can be taken while others run.
drc-coverage:
	python3 scripts/drc_coverage.py --gds build/toa_chain/final.gds --def build/toa_chain/final.def \
	  --cache $(DRC_DRAWS)/windows --table $(DRC_DRAWS)/toa_chain_coverage.csv \
	  --parent build/toa_combiner/final.gds build/toa_combiner/final.def \
	  $(patsubst %/report.json,%,$(wildcard $(DRC_CHAIN_DRAWS))) \
	  --parent-runs $(patsubst %/report.json,%,$(wildcard $(DRC_TOP_DRAWS))) \
	  > $(DRC_DRAWS)/toa_chain_coverage.txt; status=$$?; cat $(DRC_DRAWS)/toa_chain_coverage.txt; exit $$status
	python3 scripts/drc_coverage.py --gds build/toa_combiner/final.gds --def build/toa_combiner/final.def \
	  --instance toa_chain=build/toa_chain/final.def --cache $(DRC_DRAWS)/windows --table $(DRC_DRAWS)/toa_combiner_coverage.csv \
	  $(patsubst %/report.json,%,$(wildcard $(DRC_TOP_DRAWS))) \
	  > $(DRC_DRAWS)/toa_combiner_coverage.txt; status=$$?; cat $(DRC_DRAWS)/toa_combiner_coverage.txt; exit $$status

# The case's clip is the layout's window c01r01 moved by half a window, so no window of the grid holds it.
# tests/cases/drc_coverage/make_case.py writes the case's files.
drc-coverage-case:
	@if python3 scripts/drc_coverage.py --gds tests/cases/drc_coverage/layout.gds \
	    --def tests/cases/drc_coverage/layout.def tests/cases/drc_coverage/shifted_draw; then \
	  echo "drc_coverage passed tests/cases/drc_coverage"; exit 1; \
	else \
	  echo "drc_coverage refuses tests/cases/drc_coverage"; \
	fi

# WINDOWS NO DRAW REACHED
# Sign-off's draws favour windows with cells and never reached some of the partition's. The flow's deck runs
# on those, and only markers wholly inside a window count, outside the rules in which the draws' own
# markers lie (run r14). At the top the same deck on clips disagrees with sign-off on windows that sign-off
# passed, so it stands in for the partition alone.
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_STOCK := $(DRC_DRAWS)/toa_chain_*/drc/violations.txt
drc_windows = $(PYTHON_EXE) scripts/drc_windows.py --top toa_chain --deck $(DRC_DECK) --stock '$(DRC_STOCK)' --jobs 8

.PHONY: drc-windows drc-windows-case
# Six windows that five or more draws checked come first, and the deck must agree with sign-off there.
drc-windows:
	@test -s $(DRC_DRAWS)/toa_chain_coverage.csv || { echo "drc_windows: FAIL no coverage table, run drc-coverage first"; exit 1; }
	@awk -F, 'BEGIN { OFS = "," } NR == 1 { print; next } $$6 >= 5 && count < 6 { $$6 = 0; print; count++ }' \
	  $(DRC_DRAWS)/toa_chain_coverage.csv > $(DRC_DRAWS)/windows_drawn.csv
	@$(drc_windows) --gds build/toa_chain/final.gds --coverage $(DRC_DRAWS)/windows_drawn.csv --out $(DRC_DRAWS)/windows_drawn \
	  | sed 's/that no draw reached/that sign-off passed/'
	@$(drc_windows) --gds build/toa_chain/final.gds --coverage $(DRC_DRAWS)/toa_chain_coverage.csv --out $(DRC_DRAWS)/windows

# The check must refuse a layout with a 5 nm wide M2 wire inside one of those windows.
drc-windows-case:
	@mkdir -p $(DRC_DRAWS)/cases
	@$(PYTHON_EXE) tests/cases/drc_windows/plant.py build/toa_chain/final.gds $(DRC_DRAWS)/cases/planted.gds
	@if $(drc_windows) --gds $(DRC_DRAWS)/cases/planted.gds --coverage tests/cases/drc_windows/window.csv \
	    --out $(DRC_DRAWS)/cases/windows > $(DRC_DRAWS)/cases/windows.log 2>&1; then \
	  cat $(DRC_DRAWS)/cases/windows.log; echo "drc_windows passed a planted M2 wire"; exit 1; \
	fi
	@grep -q '^drc_windows: FAIL 1 windows' $(DRC_DRAWS)/cases/windows.log && grep -q 'M2.W' $(DRC_DRAWS)/cases/windows.log \
	  || { cat $(DRC_DRAWS)/cases/windows.log; echo "drc_windows failed without its verdict"; exit 1; }
	@echo "drc_windows refuses a planted M2 wire (tests/cases/drc_windows): $$(grep 'M2.W' $(DRC_DRAWS)/cases/windows.log | head -1)"
