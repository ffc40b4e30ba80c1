# RELEASED LAYOUTS
# Each release is rebuilt without sign-off from its own commit, in a worktree of its own under
# RELEASED_ROOT, and every final DEF and GDS must equal the released one by MD5.
RELEASED_MD5 := scripts/released_layouts.md5
RELEASED_ROOT := build/released
RELEASES := 1.3 1.4 1.5

# Release 1.3's commit builds no partition views for the top's hold stage, so the abstract is named.
RELEASE_COMMIT_1.3 := 949a0c2
RELEASE_LEVELS_1.3 := toa_chain toa_combiner toa_chain_1200 toa_combiner_1200
RELEASE_BUILDS_1.3 := route,abstract,top,GRADE=1100 route,abstract,top,GRADE=1200

RELEASE_COMMIT_1.4 := 768acc3
RELEASE_LEVELS_1.4 := toa_combiner_eco1 toa_combiner_1200_eco1
RELEASE_BUILDS_1.4 := route,abstract,top,eco,GRADE=1100 route,abstract,top,eco,GRADE=1200

# As make signoff-tall builds it at that commit
RELEASE_COMMIT_1.5 := f4d01c9
RELEASE_LEVELS_1.5 := toa_combiner_tall
RELEASE_BUILDS_1.5 := route,abstract,eco-sources top,TOP_LEVEL=toa_combiner_tall

# Worktree of a release
# A release whose commit an earlier release already names is built in that release's worktree.
released_folder = $(RELEASED_ROOT)/$(firstword $(foreach other,$(RELEASES),$(if $(filter $(RELEASE_COMMIT_$(other)),$(RELEASE_COMMIT_$(1))),$(other))))
released_comma := ,

# The builds must see neither this checkout's make variables nor its command line: a flow of an earlier
# commit reads some settings from the environment, and make exports GRADE and every command-line variable.
released_clear = MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL $(filter-out PATH HOME SHELL FLOW_HOME,$(foreach variable,$(.VARIABLES),$(if $(filter file override command,$(firstword $(origin $(variable)))),$(variable))))
released_make = env $$cleared $(MAKE) --no-print-directory

# $(1) release; sets status to 1 on a worktree or a build that fails
released_worktree = \
  git worktree remove --force --force $(RELEASED_ROOT)/$(1) > /dev/null 2>&1; rm -rf $(RELEASED_ROOT)/$(1); git worktree prune; \
  git worktree add --detach $(RELEASED_ROOT)/$(1) $(RELEASE_COMMIT_$(1)) && mkdir $(RELEASED_ROOT)/$(1)/build \
    || { echo "released-layouts: no worktree of $(RELEASE_COMMIT_$(1)) with an empty build folder in $(RELEASED_ROOT)/$(1)"; status=1; };

released_build = \
  echo "released-layouts: release $(1) from $(RELEASE_COMMIT_$(1)) in $(call released_folder,$(1))"; \
  $(if $(filter $(RELEASED_ROOT)/$(1),$(call released_folder,$(1))),$(call released_worktree,$(1))) \
  $(foreach build,$(RELEASE_BUILDS_$(1)),\
    start=$$(date +%s); \
    if [ -d $(call released_folder,$(1))/build ] && [ ! -h $(call released_folder,$(1))/build ] \
      && (cd $(call released_folder,$(1)) && $(released_make) $(subst $(released_comma), ,$(build)) THREADS=8); then \
      echo "released-layouts: release $(1), make $(subst $(released_comma), ,$(build)) in $$(( $$(date +%s) - start )) s"; \
    else \
      echo "released-layouts: release $(1), make $(subst $(released_comma), ,$(build)) failed"; status=1; \
    fi;)

# Comparison, shared by the target and its case
# Rows are a release, an MD5 and a file of the release's build, read from its worktree. Sets status to 1
# on a row that can't be read, a file unlisted, missing or changed.
RELEASED_CHECKLIST = $(RELEASED_ROOT)/released.md5
released_expected = $(foreach release,$(RELEASES),$(foreach level,$(RELEASE_LEVELS_$(release)),\
  $(release):build/$(level)/final.def $(release):build/$(level)/final.gds))

released_compare = \
  mkdir -p $(RELEASED_ROOT); \
  awk -v folders='$(foreach release,$(RELEASES),$(release)=$(call released_folder,$(release)))' \
      -v expected='$(released_expected)' -v checklist=$(RELEASED_CHECKLIST) ' \
    BEGIN { \
      count = split(folders, pairs, " "); \
      for (item = 1; item <= count; item++) { split(pairs[item], pair, "="); folder[pair[1]] = pair[2] } \
      printf "" > checklist \
    } \
    /^\#/ || NF == 0 { next } \
    NF != 3 || length($$2) != 32 || $$2 ~ /[^0-9a-f]/ { print FILENAME ":" FNR ": FAILED, row not read"; failed = 1; next } \
    !($$1 in folder) { print FILENAME ":" FNR ": FAILED, release " $$1 " is not rebuilt"; failed = 1; next } \
    { listed[$$1 ":" $$3] = 1; print $$2 "  " folder[$$1] "/" $$3 > checklist } \
    END { \
      count = split(expected, files, " "); \
      for (item = 1; item <= count; item++) if (!(files[item] in listed)) { \
        split(files[item], part, ":"); print folder[part[1]] "/" part[2] ": FAILED, not listed in " FILENAME; failed = 1 \
      } \
      exit failed \
    }' $(RELEASED_MD5) || status=1; \
  md5sum --check --strict $(RELEASED_CHECKLIST) 2>&1 || status=1; \
  if [ $$status -eq 0 ]; then echo "released-layouts: PASS"; else echo "released-layouts: FAIL"; fi

.PHONY: released-layouts released-layouts-compare released-layouts-case

# The router repeats its result exactly only at the thread count that the releases were built with.
released-layouts:
	@status=0; \
	if [ "$(THREADS)" != 8 ]; then \
	  echo "released-layouts: THREADS is $(THREADS), the releases were built at 8"; echo "released-layouts: FAIL"; exit 1; \
	fi; \
	mkdir -p $(RELEASED_ROOT); \
	cleared='$(addprefix -u ,$(sort $(released_clear)))'; \
	$(foreach release,$(RELEASES),$(call released_build,$(release))) \
	$(released_compare); \
	exit $$status

released-layouts-compare:
	@status=0; \
	$(released_compare); \
	exit $$status

# BAD INPUT
# Links to the worktrees' layouts, with release 1.3's toa_chain DEF replaced by a copy that mirrors one
# filler cell, release 1.4's 1.2 GHz GDS left out and the derivative's GDS row dropped from the list.
RELEASED_CASE := build/released_layouts_case
RELEASED_CASE_DEF := $(call released_folder,1.3)/build/toa_chain/final.def

released-layouts-case:
	@rm -rf $(RELEASED_CASE)
	@$(foreach release,$(RELEASES),$(foreach level,$(RELEASE_LEVELS_$(release)),\
	  mkdir -p $(RELEASED_CASE)/$(notdir $(call released_folder,$(release)))/build/$(level); \
	  ln -s $(CURDIR)/$(call released_folder,$(release))/build/$(level)/final.def \
	    $(CURDIR)/$(call released_folder,$(release))/build/$(level)/final.gds \
	    $(RELEASED_CASE)/$(notdir $(call released_folder,$(release)))/build/$(level)/;))
	@test -s $(RELEASED_CASE_DEF) || { echo "released-layouts-case: no $(RELEASED_CASE_DEF) to change"; exit 1; }
	@rm $(RELEASED_CASE)/1.3/build/toa_chain/final.def $(RELEASED_CASE)/1.4/build/toa_combiner_1200_eco1/final.gds
	@sed -f tests/cases/released_layout_mirrored_cell.sed $(RELEASED_CASE_DEF) > $(RELEASED_CASE)/1.3/build/toa_chain/final.def
	@! cmp -s $(RELEASED_CASE_DEF) $(RELEASED_CASE)/1.3/build/toa_chain/final.def \
	  || { echo "released-layouts-case: the sed script left the DEF unchanged"; exit 1; }
	@awk '!($$1 == "1.5" && $$3 == "build/toa_combiner_tall/final.gds")' $(RELEASED_MD5) > $(RELEASED_CASE)/released_layouts.md5
	@if $(MAKE) --no-print-directory released-layouts-compare RELEASED_ROOT=$(RELEASED_CASE) \
	    RELEASED_MD5=$(RELEASED_CASE)/released_layouts.md5 > $(RELEASED_CASE)/compare.log 2>&1; then \
	  cat $(RELEASED_CASE)/compare.log; echo "released-layouts passed a changed DEF, a missing GDS and an unlisted GDS"; exit 1; \
	fi
	@grep -qx '$(RELEASED_CASE)/1.3/build/toa_chain/final.def: FAILED' $(RELEASED_CASE)/compare.log \
	  && grep -qx '$(RELEASED_CASE)/1.4/build/toa_combiner_1200_eco1/final.gds: FAILED open or read' $(RELEASED_CASE)/compare.log \
	  && grep -qx '$(RELEASED_CASE)/1.5/build/toa_combiner_tall/final.gds: FAILED, not listed in $(RELEASED_CASE)/released_layouts.md5' \
	    $(RELEASED_CASE)/compare.log \
	  && grep -qx 'released-layouts: FAIL' $(RELEASED_CASE)/compare.log \
	  || { cat $(RELEASED_CASE)/compare.log; echo "released-layouts failed without its verdicts"; exit 1; }
	@echo "released-layouts refuses a DEF with one filler mirrored (tests/cases/released_layout_mirrored_cell.sed), a missing GDS and an unlisted GDS:"
	@grep -E 'FAILED|^released-layouts:' $(RELEASED_CASE)/compare.log
