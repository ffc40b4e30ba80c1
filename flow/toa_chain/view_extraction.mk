# VIEW EXTRACTION
# The partition's timing views read sign-off's extraction of their corner, so the partition's sign-off
# run comes before its views. A view session gets VIEW_SPEF=$(call chain_view_spef,CORNER) and
# the check's stamp as a prerequisite.
CHAIN_VIEW_SIGNOFF ?= build/signoff/$(CHAIN_LEVEL)
CHAIN_VIEW_LAYOUT ?= $(CHAIN_BUILD)/final.def
chain_view_spef = $(CHAIN_VIEW_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF)).spef
CHAIN_VIEW_SPEFS = $(foreach corner,slow typical fast,$(call chain_view_spef,$(corner)))
CHAIN_VIEW_EXTRACTION = $(CHAIN_BUILD)/views/extraction.txt

# $(1) sign-off record
view_extraction = python3 flow/toa_chain/view_extraction.py --report $(1) --layout $(CHAIN_VIEW_LAYOUT) \
  --design toa_chain $(addprefix --spef ,$(CHAIN_VIEW_SPEFS))

$(CHAIN_VIEW_EXTRACTION): $(CHAIN_VIEW_LAYOUT) $(wildcard $(CHAIN_VIEW_SIGNOFF)/report.json $(CHAIN_VIEW_SPEFS)) \
    flow/toa_chain/view_extraction.py
	@mkdir -p $(@D)
	@$(call view_extraction,$(CHAIN_VIEW_SIGNOFF)/report.json) > $@.log || { cat $@.log; rm -f $@.log; exit 1; }
	@mv $@.log $@
	@cat $@

# The check must refuse a sign-off record of another layout.
.PHONY: view-extraction-case
view-extraction-case: $(CHAIN_VIEW_LAYOUT)
	@mkdir -p $(CHAIN_BUILD)/cases
	@if $(call view_extraction,tests/cases/view_tables_stale_extraction.json) > $(CHAIN_BUILD)/cases/view_extraction.log; then \
	  echo "view_extraction passed a sign-off record of another layout"; exit 1; \
	fi
	@grep '^view_extraction: FAIL .* is a run on another' $(CHAIN_BUILD)/cases/view_extraction.log \
	  || { cat $(CHAIN_BUILD)/cases/view_extraction.log; echo "view_extraction failed without its verdict"; exit 1; }
	@echo "view_extraction refuses a sign-off record of another layout (tests/cases/view_tables_stale_extraction.json)"
