# RELEASED LAYOUTS
# Both grades' released levels are rebuilt without sign-off, and every final DEF and GDS must equal the
# released one by MD5. A derivative top must never move them.
RELEASED_MD5 := scripts/released_layouts.md5
RELEASED_ROOT := build
RELEASED_LEVELS := toa_chain toa_combiner toa_combiner_eco1 toa_chain_1200 toa_combiner_1200 toa_combiner_1200_eco1
RELEASED_FILES = $(foreach level,$(RELEASED_LEVELS),$(RELEASED_ROOT)/$(level)/final.def $(RELEASED_ROOT)/$(level)/final.gds)

# Comparison, shared by the target and its case; sets status to 1 on a file unlisted, missing or changed
released_compare = \
  for file in $(RELEASED_FILES); do \
    awk -v path=$$file '$$2 == path {found = 1} END {exit !found}' $(RELEASED_MD5) \
      || { echo "$$file: FAILED, not listed in $(RELEASED_MD5)"; status=1; }; \
  done; \
  md5sum --check --strict $(RELEASED_MD5) 2>&1 || status=1; \
  if [ $$status -eq 0 ]; then echo "released-layouts: PASS"; else echo "released-layouts: FAIL"; fi

.PHONY: released-layouts released-layouts-compare released-layouts-case

# The router repeats its result exactly only at the thread count that the releases were built with. The
# abstract is named because the top's hold stage reads the partition's fast view without listing it.
released-layouts:
	@status=0; \
	if [ "$(THREADS)" != 8 ]; then echo "released-layouts: THREADS is $(THREADS), the releases were built at 8"; status=1; fi; \
	$(MAKE) --no-print-directory route abstract top eco GRADE=1100 || { echo "released-layouts: the 1.1 GHz build failed"; status=1; }; \
	$(MAKE) --no-print-directory route abstract top eco GRADE=1200 || { echo "released-layouts: the 1.2 GHz build failed"; status=1; }; \
	$(released_compare); \
	exit $$status

released-layouts-compare:
	@status=0; \
	$(released_compare); \
	exit $$status

# BAD INPUT
# Links to the built layouts, with toa_chain's DEF replaced by a copy that mirrors one filler cell and
# the 1.2 GHz ECO'd top's GDS left out.
RELEASED_CASE := build/released_layouts_case

released-layouts-case:
	@rm -rf $(RELEASED_CASE)
	@for level in $(RELEASED_LEVELS); do \
	  mkdir -p $(RELEASED_CASE)/$$level; \
	  ln -s $(CURDIR)/build/$$level/final.def $(CURDIR)/build/$$level/final.gds $(RELEASED_CASE)/$$level/; \
	done
	@test -s build/toa_chain/final.def || { echo "released-layouts-case: no build/toa_chain/final.def to change"; exit 1; }
	@rm $(RELEASED_CASE)/toa_chain/final.def $(RELEASED_CASE)/toa_combiner_1200_eco1/final.gds
	@sed -f tests/cases/released_layout_mirrored_cell.sed build/toa_chain/final.def > $(RELEASED_CASE)/toa_chain/final.def
	@! cmp -s build/toa_chain/final.def $(RELEASED_CASE)/toa_chain/final.def \
	  || { echo "released-layouts-case: the sed script left the DEF unchanged"; exit 1; }
	@sed 's|  build/|  $(RELEASED_CASE)/|' $(RELEASED_MD5) > $(RELEASED_CASE)/released.md5
	@if $(MAKE) --no-print-directory released-layouts-compare RELEASED_ROOT=$(RELEASED_CASE) \
	    RELEASED_MD5=$(RELEASED_CASE)/released.md5 > $(RELEASED_CASE)/compare.log 2>&1; then \
	  cat $(RELEASED_CASE)/compare.log; echo "released-layouts passed a changed DEF and a missing GDS"; exit 1; \
	fi
	@grep -qx '$(RELEASED_CASE)/toa_chain/final.def: FAILED' $(RELEASED_CASE)/compare.log \
	  && grep -qx '$(RELEASED_CASE)/toa_combiner_1200_eco1/final.gds: FAILED open or read' $(RELEASED_CASE)/compare.log \
	  && grep -qx 'released-layouts: FAIL' $(RELEASED_CASE)/compare.log \
	  || { cat $(RELEASED_CASE)/compare.log; echo "released-layouts failed without its verdicts"; exit 1; }
	@echo "released-layouts refuses a DEF with one filler mirrored (tests/cases/released_layout_mirrored_cell.sed) and a missing GDS:"
	@grep -E 'FAILED|^released-layouts:' $(RELEASED_CASE)/compare.log
