# DRC DRAWS
# Sign-off's drc check on further random draws of windows, and the windows that the draws cover together.
# `make -f scripts/drc_coverage.mk -j 2 drc-review` repeats every draw whose layouts changed in content.
# Keep -j at 2 or less, since each draw takes four cores.

# Speed grade, where the Makefile has not set it
GRADE ?= 1100
GRADE_SUFFIX ?= $(if $(filter 1200,$(GRADE)),_1200,)
CHAIN_LEVEL ?= toa_chain$(GRADE_SUFFIX)
TOP_LEVEL ?= toa_combiner$(GRADE_SUFFIX)
CHAIN_BUILD ?= build/$(CHAIN_LEVEL)
TOP_BUILD ?= build/$(TOP_LEVEL)

DRC_DRAWS := build/drc_draws$(GRADE_SUFFIX)
DRC_CORES := 4

# TALL DERIVATIVE
# The derivative's only draw is sign-off's run of it, the recorded run once it has a report and the working
# run until then. Its partition is the 1.1 GHz one, read by that partition's sign-off run. Tables, clips and
# the stand-in's reports go to a folder of their own.
ifeq ($(TOP_LEVEL),toa_combiner_tall)
DRC_DRAWS := build/drc_draws_tall
DRC_CHAIN_SEEDS ?=
DRC_TOP_SEEDS ?=
DRC_SIGNOFF_toa_combiner_tall := $(if $(wildcard build/signoff/toa_combiner_tall/report.json),build/signoff/toa_combiner_tall,build/signoff_tall_work)
DRC_JOBS ?= 6
endif

DRC_CHAIN_SEEDS ?= default 11 101 102 103 104 105 106 107 108 109 110 111 112 113 114 115
DRC_TOP_SEEDS ?= 101 102 103 104 105 106 107 108 default 11
DRC_LAYOUTS := $(CHAIN_BUILD)/final.def $(CHAIN_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds

drc_draw = $(DRC_DRAWS)/$(1)_$(if $(filter default,$(2)),default,s$(2))/report.json
DRC_CHAIN_DRAWS := $(foreach seed,$(DRC_CHAIN_SEEDS),$(call drc_draw,$(CHAIN_LEVEL),$(seed)))
DRC_TOP_DRAWS := $(foreach seed,$(DRC_TOP_SEEDS),$(call drc_draw,$(TOP_LEVEL),$(seed)))

# Finished draws of a level. Sign-off's own run of the level is its default draw, unless that draw ran apart.
drc_signoff = $(or $(DRC_SIGNOFF_$(1)),build/signoff/$(1))
drc_runs = $(patsubst %/report.json,%,$(wildcard $(2)) \
  $(if $(wildcard $(DRC_DRAWS)/$(1)_default/report.json),,$(wildcard $(call drc_signoff,$(1))/report.json)))
drc_default = $(if $(wildcard $(DRC_DRAWS)/$(1)_default/report.json),$(1)_default,$(notdir $(call drc_signoff,$(1))))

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
	mkdir -p $(DRC_DRAWS)
	python3 scripts/drc_coverage.py --gds $(CHAIN_BUILD)/final.gds --def $(CHAIN_BUILD)/final.def \
	  --cache $(DRC_DRAWS)/windows --table $(DRC_DRAWS)/$(CHAIN_LEVEL)_coverage.csv \
	  --parent $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def \
	  $(call drc_runs,$(CHAIN_LEVEL),$(DRC_CHAIN_DRAWS)) \
	  --parent-runs $(call drc_runs,$(TOP_LEVEL),$(DRC_TOP_DRAWS)) \
	  > $(DRC_DRAWS)/$(CHAIN_LEVEL)_coverage.txt; status=$$?; cat $(DRC_DRAWS)/$(CHAIN_LEVEL)_coverage.txt; exit $$status
	python3 scripts/drc_coverage.py --gds $(TOP_BUILD)/final.gds --def $(TOP_BUILD)/final.def \
	  --instance toa_chain=$(CHAIN_BUILD)/final.def --cache $(DRC_DRAWS)/windows \
	  --table $(DRC_DRAWS)/$(TOP_LEVEL)_coverage.csv $(call drc_runs,$(TOP_LEVEL),$(DRC_TOP_DRAWS)) \
	  > $(DRC_DRAWS)/$(TOP_LEVEL)_coverage.txt; status=$$?; cat $(DRC_DRAWS)/$(TOP_LEVEL)_coverage.txt; exit $$status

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
# Sign-off's draws favour windows with cells and never reach some windows of either level. The flow's deck
# runs on clips of those windows, built as sign-off builds its own, and a marker that touches a window
# counts unless its rule is one in which the draws' own markers lie unjudged (run r22). The windows of the
# level's default draw come first, and the deck must pass there as sign-off did: every window in the
# partition and every third at the top, where a window takes about 25 s.
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_STAND_IN := $(DRC_DRAWS)/stand_in
DRC_JOBS ?= 2
drc_windows = $(PYTHON_EXE) scripts/drc_windows.py --deck $(DRC_DECK) --jobs $(DRC_JOBS) --threads 1 \
  --stock $(call drc_runs,$(CHAIN_LEVEL),$(DRC_CHAIN_DRAWS)) $(call drc_runs,$(TOP_LEVEL),$(DRC_TOP_DRAWS))

drc_stand_in = $(drc_windows) --gds $(2)/final.gds --top $(3) --coverage $(DRC_DRAWS)/$(1)_coverage.csv \
  $(if $(4),--sample $(4) --out $(DRC_STAND_IN)/$(1)_sample,--out $(DRC_STAND_IN)/$(1)_never_drawn)

# Once the stand-in passes both of the partition's runs, the checksums of the DEF and GDS that it judged are
# written beside its reports, for the derivative's gate below; a run that fails removes them.
DRC_PARTITION_PASSED := $(DRC_STAND_IN)/$(CHAIN_LEVEL)_passed.md5

.PHONY: drc-windows drc-windows-case drc-windows-tall-case
ifeq ($(TOP_LEVEL),toa_combiner_tall)
drc-windows: drc-coverage
	@$(call drc_judged_partition,build/drc_draws/stand_in/toa_chain_passed.md5,$(CHAIN_BUILD)) || exit 1; \
	status=0; \
	$(call drc_stand_in,$(TOP_LEVEL),$(TOP_BUILD),toa_combiner,$(call drc_default,$(TOP_LEVEL))) --every 3 || status=1; \
	$(call drc_stand_in,$(TOP_LEVEL),$(TOP_BUILD),toa_combiner) || status=1; \
	exit $$status
else
drc-windows: drc-coverage
	@status=0; \
	rm -f $(DRC_PARTITION_PASSED); \
	$(call drc_stand_in,$(CHAIN_LEVEL),$(CHAIN_BUILD),toa_chain,$(call drc_default,$(CHAIN_LEVEL))) || status=1; \
	$(call drc_stand_in,$(CHAIN_LEVEL),$(CHAIN_BUILD),toa_chain) || status=1; \
	if [ $$status -eq 0 ]; then md5sum $(CHAIN_BUILD)/final.def $(CHAIN_BUILD)/final.gds > $(DRC_PARTITION_PASSED); fi; \
	$(call drc_stand_in,$(TOP_LEVEL),$(TOP_BUILD),toa_combiner,$(call drc_default,$(TOP_LEVEL))) --every 3 || status=1; \
	$(call drc_stand_in,$(TOP_LEVEL),$(TOP_BUILD),toa_combiner) || status=1; \
	exit $$status
endif

# The derivative's partition windows are not run again. The derivative places the 1.1 GHz partition, whose
# windows make drc-windows at GRADE=1100 judges at the partition's own level, so the partition's DEF and GDS
# must carry the checksums that that run wrote once it passed, each found in the given list.
drc_judged_partition = status=0; \
  for file in $(2)/final.def $(2)/final.gds; do \
    awk -v path=$$file '$$2 == path' $(1) | md5sum --check --strict || status=1; \
  done; \
  if [ $$status -eq 0 ]; then \
    echo "drc-windows: $(notdir $(2)) is the partition whose windows passed at its own level, not run again"; \
  else \
    echo "drc-windows: FAIL $(notdir $(2)) is not the partition whose windows passed in $(1)"; false; \
  fi

# The bad input lists the 1.1 GHz partition's GDS with release 1.3's 1.2 GHz partition's checksum. The case
# writes into the derivative's folder at any TOP_LEVEL and GRADE.
DRC_TALL_CASES := build/drc_draws_tall/cases

drc-windows-tall-case:
	@mkdir -p $(DRC_TALL_CASES)
	@if { $(call drc_judged_partition,tests/cases/drc_windows_tall/partition.md5,build/toa_chain); } \
	    > $(DRC_TALL_CASES)/partition.log 2>&1; then \
	  cat $(DRC_TALL_CASES)/partition.log; echo "drc-windows passed a partition GDS of another checksum"; exit 1; \
	elif grep -q '^build/toa_chain/final.gds: FAILED$$' $(DRC_TALL_CASES)/partition.log \
	    && grep -q '^drc-windows: FAIL toa_chain is not the partition whose windows passed' $(DRC_TALL_CASES)/partition.log; then \
	  echo "drc-windows refuses a partition GDS of another checksum: $$(grep FAILED $(DRC_TALL_CASES)/partition.log)"; \
	else \
	  cat $(DRC_TALL_CASES)/partition.log; echo "drc-windows failed on the partition check without its verdict"; exit 1; \
	fi

# The check must refuse a layout with a 5 nm wide M2 wire in the partition, once in the partition's own
# window c06r03 and once in the top's window c31r03, over the instance u_chain_2. In the partition the plant
# also puts an M4 stub beside an SRAM supply strap, which only the LEF pins in the clip reveal.
drc_case = $(PYTHON_EXE) tests/cases/drc_windows/plant.py $(1)/final.gds $(DRC_STAND_IN)/cases/$(2).gds && \
  if $(drc_windows) --gds $(DRC_STAND_IN)/cases/$(2).gds --top $(2) --coverage tests/cases/drc_windows/$(3) \
      --out $(DRC_STAND_IN)/cases/$(2) > $(DRC_STAND_IN)/cases/$(2).log 2>&1; then \
    cat $(DRC_STAND_IN)/cases/$(2).log; echo "drc_windows passed a planted M2 wire in $(2)"; false; \
  elif grep -q '^drc_windows: FAIL 1 windows' $(DRC_STAND_IN)/cases/$(2).log \
      && grep -q '^  M2.W.1: $(4):' $(DRC_STAND_IN)/cases/$(2).log \
      && { test -z '$(5)' || grep -q '^  $(5): $(4):' $(DRC_STAND_IN)/cases/$(2).log; }; then \
    echo "drc_windows refuses a planted M2 wire in $(2): $$(grep '^  M2.W.1' $(DRC_STAND_IN)/cases/$(2).log)"; \
    test -z '$(5)' || echo "drc_windows refuses a planted M4 stub at an SRAM pin in $(2): $$(grep '^  $(5)' $(DRC_STAND_IN)/cases/$(2).log)"; \
  else \
    cat $(DRC_STAND_IN)/cases/$(2).log; echo "drc_windows failed on $(2) without its verdict"; false; \
  fi

drc-windows-case:
	@mkdir -p $(DRC_STAND_IN)/cases
	@status=0; \
	{ $(call drc_case,$(CHAIN_BUILD),toa_chain,window.csv,c06r03,M4.S.2); } || status=1; \
	{ $(call drc_case,$(TOP_BUILD),toa_combiner,window_top.csv,c31r03); } || status=1; \
	exit $$status
