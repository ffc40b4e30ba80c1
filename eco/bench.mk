# MODEL AND BENCH OF REVISION 1
ECO_MODEL_PATCH := eco/model.patch
ECO_BENCH_PATCH := eco/bench.patch

eco-sources: $(ECO_SOURCE)/tb/.patched

# The patches must apply without fuzz, so that a later change of tb/ under one of their hunks stops the build.
$(ECO_SOURCE)/tb/.patched: $(wildcard tb/*.sv tb/models/*.sv) $(ECO_MODEL_PATCH) $(ECO_BENCH_PATCH)
	rm -rf $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r tb $(ECO_SOURCE)/tb
	patch -p1 -s -F0 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_MODEL_PATCH)
	patch -p1 -s -F0 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	touch $@

# CROSS-RUNS
# Revision 1's bench on the base RTL must fail at its new and replaced checks alone, and the locked bench on
# revision 1's RTL at the checks that the change makes wrong alone. Both run every bench run with the mismatch
# cap lifted, from copies that sign-off never reads.
ECO_UNCAPPED := $(ECO_SOURCE)/uncapped
ECO_UNCAPPED_PATCH := eco/uncapped.patch
ECO_CROSS_CASE_PATCH := tests/cases/eco_cross_runs_revision_everywhere.patch
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
ECO_PLUSARGS := python3 -c 'import json; [print(a) for a in json.load(open("designs/toa_combiner_eco1.json"))["bench"]["plusargs"]]'
ECO_PERIOD := $(shell python3 -c 'import json; print(json.load(open("designs/toa_combiner_eco1.json"))["clocks"][0]["period_ns"])')

.PHONY: eco-cross-runs eco-cross-runs-case

# $(1) bench folder, $(2) the copy with the cap lifted
define eco_uncapped_bench
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1) $(2)/tb
	patch -p1 -s -F0 -d $(2) --no-backup-if-mismatch < $(ECO_UNCAPPED_PATCH)
endef

# $(1) run folder, $(2) bench folder, $(3) RTL files. The bench comes first, since its time unit must carry
# into the files after it, and the cell models last.
define eco_cross_run
	rm -rf $(1)
	mkdir -p $(1)/logs
	printf '%s\n' $(2)/toa_tb.sv $(2)/toa_model.sv $(3) tb/models/fakeram7_256x32.sv \
	  $(foreach cells,$(CHECKS_CELLS),"$(SIM_LIBRARY) $(cells)") "$(SIM_TOP) toa_tb" > $(1)/files.f
	$(ECO_PLUSARGS) | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  $(SIM) $(SIM_FILES) $(1)/files.f $$plusargs +period_ns=$(ECO_PERIOD) > $(1)/logs/$$name.log 2>&1 || true; \
	done
endef

eco-cross-runs: eco-sources $(KIT_DIR)/.done
	$(call eco_uncapped_bench,$(ECO_SOURCE)/tb,$(ECO_UNCAPPED)/revision1)
	$(call eco_uncapped_bench,tb,$(ECO_UNCAPPED)/locked)
	$(call eco_cross_run,$(ECO_UNCAPPED)/revision1_on_base,$(ECO_UNCAPPED)/revision1/tb,$(call ECO_DESIGN_FILES,designs/toa_combiner.json))
	$(call eco_cross_run,$(ECO_UNCAPPED)/locked_on_revision1,$(ECO_UNCAPPED)/locked/tb,$(call ECO_DESIGN_FILES,designs/toa_combiner_eco1.json))
	python3 eco/cross_runs.py --expect revision1-on-base --package rtl/toa_pkg.sv \
	  $(ECO_UNCAPPED)/revision1_on_base/logs/*.log > $(ECO_UNCAPPED)/revision1_on_base.txt; \
	  first=$$?; \
	  python3 eco/cross_runs.py --expect locked-on-revision1 --package rtl/toa_pkg.sv \
	  $(ECO_UNCAPPED)/locked_on_revision1/logs/*.log > $(ECO_UNCAPPED)/locked_on_revision1.txt; \
	  second=$$?; \
	  cat $(ECO_UNCAPPED)/revision1_on_base.txt $(ECO_UNCAPPED)/locked_on_revision1.txt; \
	  test $$first -eq 0 && test $$second -eq 0

# The case ties REVISION onto every register's read data, a change beyond CONFIG that the locked bench shows at
# unchanged checks.
eco-cross-runs-case: eco-sources $(KIT_DIR)/.done
	rm -rf $(ECO_UNCAPPED)/case
	mkdir -p $(ECO_UNCAPPED)/case
	cp -r $(ECO_SOURCE)/rtl $(ECO_UNCAPPED)/case/rtl
	patch -p1 -s -F0 -d $(ECO_UNCAPPED)/case --no-backup-if-mismatch < $(ECO_CROSS_CASE_PATCH)
	$(call eco_uncapped_bench,tb,$(ECO_UNCAPPED)/case/locked)
	$(call eco_cross_run,$(ECO_UNCAPPED)/case/run,$(ECO_UNCAPPED)/case/locked/tb,$(patsubst $(ECO_SOURCE)/rtl/%,$(ECO_UNCAPPED)/case/rtl/%,$(call ECO_DESIGN_FILES,designs/toa_combiner_eco1.json)))
	@if python3 eco/cross_runs.py --expect locked-on-revision1 --package rtl/toa_pkg.sv \
	    $(ECO_UNCAPPED)/case/run/logs/*.log > $(ECO_UNCAPPED)/case/verdict.txt; then \
	  cat $(ECO_UNCAPPED)/case/verdict.txt; echo "cross-runs passed $(ECO_CROSS_CASE_PATCH)"; exit 1; \
	fi; \
	grep '^cross-runs: FAIL' $(ECO_UNCAPPED)/case/verdict.txt \
	  || { tail -5 $(ECO_UNCAPPED)/case/verdict.txt; echo "cross-runs failed $(ECO_CROSS_CASE_PATCH) without its verdict"; exit 1; }; \
	echo "cross-runs refuses $(ECO_CROSS_CASE_PATCH)"
