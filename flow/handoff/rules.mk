# HAND-OFF PACKAGE
# GDS, abstracts, timing views, netlists, parasitics, constraints and reports of both levels for chip
# integration, from the routed layouts and sign-off runs as they stand. No rule here names a layout or a
# partition view as a prerequisite, since the flow's own rules would rebuild them: each step checks that
# its inputs exist and stops with their names when one is missing, and the manifest lists what was not made.
# The package is of the grade that GRADE selects, from that grade's builds and sign-off runs, and keeps the
# module names and file names of the 1.1 GHz package. Every top has revision 1's function in its base layers.
# Release 1.4's ECO'd tops (toa_combiner_eco1, toa_combiner_1200_eco1) and their sign-off configurations are
# not at the head, so their packages, with the change and mask lists, are made at release 1.4's commit.
# TOP_LEVEL=toa_combiner_tall packages the tall derivative with the released 1.1 GHz partition into
# build/handoff_tall. It is a new layout, not a metal change, so its package is the base package, without the
# change and mask lists.
ifndef HANDOFF_RULES
HANDOFF_RULES := $(lastword $(MAKEFILE_LIST))

HANDOFF_ECO := $(filter %_eco1,$(TOP_LEVEL))
HANDOFF_TALL := $(filter toa_combiner_tall,$(TOP_LEVEL))
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)$(if $(HANDOFF_ECO),_eco1)$(if $(HANDOFF_TALL),_tall)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_RULES)

HANDOFF_LEVELS := toa_chain toa_combiner
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF_REPORTS := setup hold min_period min_pulse_width max_skew max_slew max_capacitance max_fanout
HANDOFF_TIMING_REPORTS := setup hold clock_latency clock_skew electrical
handoff_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_sdc = $(if $(filter toa_chain,$(1)),constraints/toa_chain.sdc,constraints/toa_combiner_$(2).sdc)

# The top's timing view must give the slacks of the top's own timing at its ports within 5 ps. The view
# holds its arcs as tables over slew and load, and read back at the ports' own slews and loads it moved
# no port by more than 2 ps at any corner (run r12), so 5 ps leaves room for interpolation while a view of
# another corner is hundreds of ps off. The same bound holds in both modes. In func the reset pins are
# listed but not judged at setup: they are bounded by a delay that ignores clock latency, which a model
# cannot hold, since its arcs count the clock tree to the synchronizers, so the view reads them 180 to
# 370 ps optimistic. In shift test_mode takes the resets past their synchronizers, they are ordinary inputs
# of the shift budgets, and every pin is judged.
HANDOFF_VIEWS_BOUND := 5
HANDOFF_VIEWS_EXEMPT_func := rst_core_n:setup rst_fabric_n:setup
HANDOFF_VIEWS_EXEMPT_shift :=
HANDOFF_FLAT_BOUND := 5

# INPUTS
# Each level of the package has the grade's build, sign-off level and sign-off run.
HANDOFF_CHAIN := $(CHAIN_BUILD)
HANDOFF_TOP := $(TOP_BUILD)
# A revision and the derivative keep the released partition, whose sign-off run stays where it is when
# HANDOFF_SIGNOFF points to the new top's.
HANDOFF_SIGNOFF := build/signoff
HANDOFF_CHAIN_SIGNOFF := $(if $(HANDOFF_ECO)$(HANDOFF_TALL),build/signoff,$(HANDOFF_SIGNOFF))
handoff_build = $(if $(filter toa_chain,$(1)),$(HANDOFF_CHAIN),$(HANDOFF_TOP))
handoff_level = $(if $(filter toa_chain,$(1)),$(CHAIN_LEVEL),$(TOP_LEVEL))
handoff_signoff = $(if $(filter toa_chain,$(1)),$(HANDOFF_CHAIN_SIGNOFF),$(HANDOFF_SIGNOFF))/$(call handoff_level,$(1))
# The partition's views for both modes, which sign-off reads too. The layout flow reads the functional ones.
handoff_chain_lib = $(HANDOFF_CHAIN)/views/toa_chain_$(call handoff_role,$(1))_modes.lib
HANDOFF_CHAIN_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_chain_lib,$(corner)))
# A revised top also needs its ECO stage's log, the released top's DEF and its own sign-off configuration.
HANDOFF_BASE_TOP := build/$(patsubst %_eco1,%,$(TOP_LEVEL))
HANDOFF_ECO_LOG := $(HANDOFF_TOP)/logs/revision1.log
HANDOFF_ECO_INPUTS := $(if $(HANDOFF_ECO),$(HANDOFF_ECO_LOG) $(HANDOFF_BASE_TOP)/final.def signoff/$(TOP_LEVEL).toml)
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(call handoff_build,$(level))/,finish.odb final.def final.gds final.v) \
                    $(call handoff_signoff,$(level))/report.json \
                    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$(level))/parasitics/$(corner).spef \
                      $(foreach mode,$(HANDOFF_MODES),$(addprefix $(call handoff_signoff,$(level))/timing/$(mode)/$(corner)/, \
                        effective.sdc $(addsuffix .rpt,$(HANDOFF_SIGNOFF_REPORTS))))) \
                    $(foreach rail,VDD VSS,$(addprefix $(call handoff_signoff,$(level))/ir/$(rail).,log voltage.csv current.csv))) \
                  $(HANDOFF_CHAIN)/toa_chain.lef $(HANDOFF_CHAIN_LIBS) $(HANDOFF_CHAIN)/views/toa_chain_views.sdc \
                  constraints/toa_chain.sdc constraints/toa_combiner_func.sdc constraints/toa_combiner_shift.sdc \
                  $(HANDOFF_ECO_INPUTS)

# The package takes the grade's top, whose partition is the grade's own, and at 1.1 GHz the tall derivative.
HANDOFF_TOP_LEVELS := toa_combiner$(GRADE_SUFFIX)
ifeq ($(GRADE),1100)
HANDOFF_TOP_LEVELS += toa_combiner_tall
endif
ifneq ($(filter handoff handoff-files handoff-flat handoff-views handoff-eco-case,$(MAKECMDGOALS)),)
ifneq ($(HANDOFF_ECO),)
$(error TOP_LEVEL=$(TOP_LEVEL) is release 1.4's ECO'd top, which is rebuilt and packaged from release 1.4's commit 768acc3 (make released-layouts); the head holds no sign-off configuration of it)
endif
ifeq ($(filter $(TOP_LEVEL),$(HANDOFF_TOP_LEVELS)),)
$(error TOP_LEVEL=$(TOP_LEVEL) is not a top of grade $(GRADE): the package takes $(HANDOFF_TOP_LEVELS))
endif
endif

# Sizes and times of every input. The file changes only when an input does, so the package is made again
# after a new layout or sign-off run, and not otherwise.
HANDOFF_STAMP := $(HANDOFF_LOGS)/inputs.tsv

.PHONY: handoff-inputs-scan
$(HANDOFF_STAMP): handoff-inputs-scan
	@mkdir -p $(@D)
	@for input in $(HANDOFF_INPUTS); do \
	  if test -e $$input; then stat --printf '%n\t%s\t%Y\n' $$input; else printf '%s\tmissing\n' $$input; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STEP NOTES
# Each step leaves a note per file with what made it and from what, which the manifest reads, and a step
# that cannot run leaves its reason. $(1) files, $(2) what made them, $(3) source.
handoff_note = mkdir -p $(HANDOFF_LOGS)/made && for file in $(1); do \
  printf '%s\t%s\n' '$(2)' '$(3)' > $(HANDOFF_LOGS)/made/$$(echo $${file\#$(HANDOFF_DIR)/} | sed 's|/|__|g'); done
handoff_failed = mkdir -p $(HANDOFF_LOGS)/failed && for file in $(1); do \
  echo "$(2)" > $(HANDOFF_LOGS)/failed/$$(echo $${file\#$(HANDOFF_DIR)/} | sed 's|/|__|g'); done

# $(1) files of the step, $(2) inputs that it reads, $(3) -e where an input may be empty (-s otherwise)
handoff_need = for input in $(2); do \
  test $(or $(3),-s) $$input || { echo "handoff: $$input is missing, and this target builds no layout or view (make route abstract top signoff)"; \
    $(call handoff_failed,$(1),input $$input is missing); exit 1; }; done

# $(1) files of the step, $(2) log. A failed step leaves the last line of its log as its reason.
handoff_run = || { tail -5 $(2); $(call handoff_failed,$(1),failed: $$(tail -1 $(2) | tr -d '\t'), see $(2)); exit 1; }

# $(1) files of the step, $(2) log. Constraints that match nothing and parasitics that miss nets of the
# database show as timer warnings, and stop the step.
handoff_warnings = ! grep -E '\[(WARNING|ERROR) STA-' $(2) \
  || { $(call handoff_failed,$(1),timer warnings in $(2)); rm -f $(1); exit 1; }

HANDOFF_FILES :=

# COPIES
# $(1) package file, $(2) source, $(3) what made the source, $(4) -e where the source may be empty
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(HANDOFF_STAMP)
	@$$(call handoff_need,$$@,$(2),$(4))
	mkdir -p $$(@D)
	cp $(2) $$@
	@$$(call handoff_note,$$@,$(3),$(2))
endef

# Constraints that depend on the grade take it from the variable grade, or else from GRADE in the
# environment, and time the 1.1 GHz grade when neither is set. Their copies in a package of another grade
# set the variable on their first line, so that they time that grade wherever they are read.
# $(1) package file, $(2) source, $(3) what made the source
define handoff_constraints
HANDOFF_FILES += $(1)
$(1): $(HANDOFF_STAMP)
	@$$(call handoff_need,$$@,$(2))
	mkdir -p $$(@D)
$(if $(GRADE_SUFFIX),	if grep -q 'info exists grade' $(2); then { echo 'set grade $(GRADE)'; cat $(2); } > $$@; else cp $(2) $$@; fi,	cp $(2) $$@)
	@$$(call handoff_note,$$@,$(3)$(if $(GRADE_SUFFIX), (set grade $(GRADE) first where they read the grade)),$(2))
endef

$(eval $(call handoff_copy,$(HANDOFF_DIR)/toa_chain/gds/toa_chain.gds,$(HANDOFF_CHAIN)/final.gds,make gds (flow/common/merge_gds.py)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/toa_combiner/gds/toa_combiner.gds,$(HANDOFF_TOP)/final.gds,make top-gds$(if $(HANDOFF_TALL), TOP_LEVEL=$(TOP_LEVEL)) (flow/common/merge_gds.py with the partition GDS)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/toa_chain/lef/toa_chain.lef,$(HANDOFF_CHAIN)/toa_chain.lef,make abstract (flow/toa_chain/views.tcl)))
$(eval $(call handoff_constraints,$(HANDOFF_DIR)/toa_chain/lib/toa_chain_views.sdc,$(HANDOFF_CHAIN)/views/toa_chain_views.sdc,make abstract (flow/toa_chain/views.tcl)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/toa_chain/lib/toa_chain_$(call handoff_role,$(corner)).lib,$(call handoff_chain_lib,$(corner)),make abstract (flow/toa_chain/views.tcl and merge_views.py))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/netlist/$(level).v,$(call handoff_build,$(level))/final.v,flow/$(level)/finish.tcl)))

$(eval $(call handoff_constraints,$(HANDOFF_DIR)/toa_chain/sdc/toa_chain.sdc,constraints/toa_chain.sdc,constraints of both modes))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(HANDOFF_DIR)/toa_combiner/sdc/toa_combiner_$(mode).sdc,constraints/toa_combiner_$(mode).sdc,constraints of the $(mode) mode)))

# Sign-off extracts each layout itself, and writes the constraints as it read them and its own reports, of
# which a check with nothing to list leaves an empty one.
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/spef/$(level)_$(corner).spef,$(call handoff_signoff,$(level))/parasitics/$(corner).spef,signoff run signoff/$(call handoff_level,$(level)).toml (its own extraction))) \
  $(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/sdc/effective/$(mode)_$(corner).sdc,$(call handoff_signoff,$(level))/timing/$(mode)/$(corner)/effective.sdc,signoff run signoff/$(call handoff_level,$(level)).toml (constraints as read))) \
    $(foreach report,$(HANDOFF_SIGNOFF_REPORTS), \
      $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/reports/signoff/timing/$(mode)/$(corner)/$(report).rpt,$(call handoff_signoff,$(level))/timing/$(mode)/$(corner)/$(report).rpt,signoff run signoff/$(call handoff_level,$(level)).toml,-e))))) \
  $(foreach rail,VDD VSS,$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/reports/signoff/ir/$(rail).log,$(call handoff_signoff,$(level))/ir/$(rail).log,signoff run signoff/$(call handoff_level,$(level)).toml))))

# SESSION ENVIRONMENTS
# The partition's session reads its cells as its stages do; the top's reads the partition by its abstract
# and the timing view of the session's corner.
HANDOFF_CHAIN_ENV = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(HANDOFF_CHAIN) DESIGN=toa_chain SETTINGS=$(CHAIN_SETTINGS) \
                    LEVEL=toa_chain DATABASE=$(HANDOFF_CHAIN)/finish.odb THREADS=$(THREADS)
HANDOFF_TOP_ENV = KIT_DIR=$(KIT_DIR) OUT_DIR=$(HANDOFF_TOP) NETLIST=$(HANDOFF_TOP)/final.v CHAIN_LEF=$(HANDOFF_CHAIN)/toa_chain.lef \
                  LEVEL=toa_combiner DATABASE=$(HANDOFF_TOP)/finish.odb THREADS=$(THREADS)
# The derivative's sessions read the top's settings of its own outline.
ifneq ($(HANDOFF_TALL),)
HANDOFF_TOP_ENV += TOP_SHAPE=$(TOP_SHAPE)
endif
# $(1) level, $(2) corner (SS when not given), $(3) mode (func when not given)
handoff_env = $(if $(filter toa_chain,$(1)),$(HANDOFF_CHAIN_ENV),$(HANDOFF_TOP_ENV) \
              CHAIN_LIB=$(call handoff_chain_lib,$(or $(2),SS))) SDC=$(call handoff_sdc,$(1),$(or $(3),func))
handoff_inputs = $(call handoff_build,$(1))/finish.odb $(if $(filter toa_combiner,$(1)),$(HANDOFF_CHAIN)/toa_chain.lef \
                 $(call handoff_chain_lib,$(or $(2),SS)))

# NETLISTS WITH SUPPLIES
define handoff_pg_netlist
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/netlist/$(1).pg.v
$(HANDOFF_DIR)/$(1)/netlist/$(1).pg.v: $(HANDOFF_STAMP) flow/handoff/netlist.tcl flow/handoff/session.tcl
	@$$(call handoff_need,$$@,$(call handoff_inputs,$(1)))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(call handoff_env,$(1)) CORNER=slow NETLIST_OUT=$$@ $(PNR) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 \
	  $$(call handoff_run,$$@,$(HANDOFF_LOGS)/$(1)_netlist.log)
	@grep '^netlist:' $(HANDOFF_LOGS)/$(1)_netlist.log
	@$$(call handoff_note,$$@,$(PNR) flow/handoff/netlist.tcl,$(call handoff_build,$(1))/finish.odb)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_pg_netlist,$(level))))

# TOP ABSTRACT
# The chip's bumps land on the M9 straps, which become the supply pins.
HANDOFF_FILES += $(HANDOFF_DIR)/toa_combiner/lef/toa_combiner.lef
$(HANDOFF_DIR)/toa_combiner/lef/toa_combiner.lef: $(HANDOFF_STAMP) flow/handoff/abstract.tcl flow/handoff/session.tcl
	@$(call handoff_need,$@,$(call handoff_inputs,toa_combiner))
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call handoff_env,toa_combiner) CORNER=slow STRAP_LAYER=M9 LEF=$@ $(PNR) flow/handoff/abstract.tcl \
	  > $(HANDOFF_LOGS)/toa_combiner_abstract.log 2>&1 $(call handoff_run,$@,$(HANDOFF_LOGS)/toa_combiner_abstract.log)
	@grep '^abstract:' $(HANDOFF_LOGS)/toa_combiner_abstract.log
	@$(call handoff_note,$@,$(PNR) flow/handoff/abstract.tcl,$(HANDOFF_TOP)/finish.odb with $(HANDOFF_CHAIN)/toa_chain.lef)

# TOP TIMING VIEWS
# One session a corner and mode, each with the partition's view of that corner and sign-off's extraction.
# The functional and the shift view are merged into one, in which test_mode selects the arcs, as for the
# partition.
# $(1) corner, $(2) mode
define handoff_top_mode_view
$(HANDOFF_LOGS)/toa_combiner_$(call handoff_role,$(1))_$(2).lib: $(HANDOFF_STAMP) flow/handoff/liberty.tcl flow/handoff/session.tcl
	@$$(call handoff_need,$$@,$(call handoff_inputs,toa_combiner,$(1)) $(call handoff_signoff,toa_combiner)/parasitics/$(1).spef)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_env,toa_combiner,$(1),$(2)) MODE=$(2) CORNER=$(call handoff_role,$(1)) SPEF=$(call handoff_signoff,toa_combiner)/parasitics/$(1).spef \
	  VIEW_SDC=$(HANDOFF_LOGS)/toa_combiner_views_$(call handoff_role,$(1))_$(2).sdc LIB=$$@ $(PNR) flow/handoff/liberty.tcl \
	  > $(HANDOFF_LOGS)/toa_combiner_liberty_$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/toa_combiner_liberty_$(1)_$(2).log; rm -f $$@; exit 1; }
	@! grep -E '\[(WARNING|ERROR) STA-' $(HANDOFF_LOGS)/toa_combiner_liberty_$(1)_$(2).log || { rm -f $$@; exit 1; }
	@grep '^liberty:' $(HANDOFF_LOGS)/toa_combiner_liberty_$(1)_$(2).log
endef

define handoff_top_view
$(eval $(call handoff_top_mode_view,$(1),func))
$(eval $(call handoff_top_mode_view,$(1),shift))
HANDOFF_FILES += $(HANDOFF_DIR)/toa_combiner/lib/toa_combiner_$(call handoff_role,$(1)).lib
$(HANDOFF_DIR)/toa_combiner/lib/toa_combiner_$(call handoff_role,$(1)).lib: $(HANDOFF_LOGS)/toa_combiner_$(call handoff_role,$(1))_func.lib \
    $(HANDOFF_LOGS)/toa_combiner_$(call handoff_role,$(1))_shift.lib flow/toa_chain/merge_views.py
	mkdir -p $$(@D)
	python3 flow/toa_chain/merge_views.py --func $$< --shift $$(word 2,$$^) --select test_mode \
	  --library toa_combiner_$(call handoff_role,$(1)) --out $$@ > $(HANDOFF_LOGS)/toa_combiner_merge_$(1).log 2>&1 \
	  $$(call handoff_run,$$@,$(HANDOFF_LOGS)/toa_combiner_merge_$(1).log)
	@cat $(HANDOFF_LOGS)/toa_combiner_merge_$(1).log
	@$$(call handoff_note,$$@,$(PNR) flow/handoff/liberty.tcl in func and in shift and flow/toa_chain/merge_views.py,$(HANDOFF_TOP)/finish.odb with toa_chain_$(call handoff_role,$(1))_modes.lib and $(call handoff_signoff,toa_combiner)/parasitics/$(1).spef)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# TIMING REPORTS
# One session per level, mode and corner on the final database with sign-off's extraction of that corner.
# The top's sessions also write the slack tables that the view checks compare, in each mode (the
# functional tables keep the names that they had when only that mode was checked).
handoff_reports = $(addprefix $(HANDOFF_DIR)/$(1)/reports/timing/$(2)/$(3)/,$(addsuffix .rpt,$(HANDOFF_TIMING_REPORTS)))
handoff_mode_tag = $(if $(filter func,$(1)),,$(1)_)
handoff_port_table = $(HANDOFF_CHECKS)/final_ports_$(call handoff_mode_tag,$(1))$(2).tsv
handoff_tables = $(if $(filter toa_combiner,$(1)),$(HANDOFF_CHECKS)/view_pins_$(2)_$(3).tsv $(call handoff_port_table,$(2),$(3)))

define handoff_timing
HANDOFF_FILES += $(call handoff_reports,$(1),$(2),$(3)) $(call handoff_tables,$(1),$(2),$(3))
$(call handoff_reports,$(1),$(2),$(3)) $(call handoff_tables,$(1),$(2),$(3)) &: $(HANDOFF_STAMP) flow/handoff/timing.tcl \
    flow/handoff/tables.tcl flow/handoff/session.tcl
	@$$(call handoff_need,$(call handoff_reports,$(1),$(2),$(3)),$(call handoff_inputs,$(1),$(3)) $(call handoff_signoff,$(1))/parasitics/$(3).spef \
	  $(call handoff_signoff,$(1))/timing/$(2)/$(3)/effective.sdc)
	mkdir -p $(HANDOFF_DIR)/$(1)/reports/timing/$(2)/$(3) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	$(call handoff_env,$(1),$(3),$(2)) MODE=$(2) CORNER=$(call handoff_role,$(3)) \
	  SPEF=$(call handoff_signoff,$(1))/parasitics/$(3).spef REPORTS=$(HANDOFF_DIR)/$(1)/reports/timing/$(2)/$(3) \
	  REFERENCE_SDC=$(call handoff_signoff,$(1))/timing/$(2)/$(3)/effective.sdc CONSTRAINTS_COPY=$(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).sdc \
	  $(if $(filter toa_combiner,$(1)),PIN_TABLE=$(HANDOFF_CHECKS)/view_pins_$(2)_$(3).tsv) \
	  $(if $(filter toa_combiner,$(1)),PORT_TABLE=$(call handoff_port_table,$(2),$(3))) \
	  $(PNR) flow/handoff/timing.tcl > $(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).log 2>&1 \
	  $$(call handoff_run,$(call handoff_reports,$(1),$(2),$(3)),$(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).log)
	@$$(call handoff_warnings,$(call handoff_reports,$(1),$(2),$(3)) $(call handoff_tables,$(1),$(2),$(3)),$(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).log)
	@grep '^timing:' $(HANDOFF_LOGS)/$(1)_timing_$(2)_$(3).log
	@$$(call handoff_note,$(call handoff_reports,$(1),$(2),$(3)) $(call handoff_tables,$(1),$(2),$(3)),$(PNR) flow/handoff/timing.tcl,$(call handoff_build,$(1))/finish.odb with $(call handoff_sdc,$(1),$(2)) and $(call handoff_signoff,$(1))/parasitics/$(3).spef)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# IR DROP
HANDOFF_IR := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/reports/ir/VDD.txt $(HANDOFF_DIR)/$(level)/reports/ir/VSS.txt) \
              $(HANDOFF_DIR)/ir_drop_sum.txt
HANDOFF_FILES += $(HANDOFF_IR)
$(HANDOFF_IR) &: $(HANDOFF_STAMP) flow/handoff/ir_report.py scripts/checks/drop_sum.py
	@$(call handoff_need,$(HANDOFF_IR),$(filter %.log %.csv %/report.json %/final.v,$(HANDOFF_INPUTS)))
	mkdir -p $(HANDOFF_LOGS)
	python3 flow/handoff/ir_report.py --partition $(call handoff_signoff,toa_chain) --top $(call handoff_signoff,toa_combiner) \
	  --partition-netlist $(HANDOFF_CHAIN)/final.v --top-netlist $(HANDOFF_TOP)/final.v --out $(HANDOFF_DIR) \
	  > $(HANDOFF_LOGS)/ir_report.log 2>&1 $(call handoff_run,$(HANDOFF_IR),$(HANDOFF_LOGS)/ir_report.log)
	@tail -1 $(HANDOFF_LOGS)/ir_report.log
	@$(call handoff_note,$(HANDOFF_IR),python3 flow/handoff/ir_report.py,drop logs and tables and report.json of $(call handoff_signoff,toa_chain) and $(call handoff_signoff,toa_combiner))

# The drop report must refuse runs of another corner than the targets'.
.PHONY: handoff-ir-case
handoff-ir-case:
	@mkdir -p $(HANDOFF_CASE)
	@python3 flow/handoff/ir_report.py --partition tests/cases/drop_sum_typical/toa_chain \
	  --top tests/cases/drop_sum_typical/toa_combiner --partition-netlist $(HANDOFF_CHAIN)/final.v \
	  --top-netlist $(HANDOFF_TOP)/final.v --out $(HANDOFF_CASE)/ir > $(HANDOFF_CASE)/ir.log; \
	$(call handoff_refuses,ir_report,two levels' runs at TT,$(HANDOFF_CASE)/ir.log)

# SIGN-OFF INPUTS
# The package stands for the signed-off layouts only while the files that each sign-off run read are unchanged.
HANDOFF_FILES += $(HANDOFF_CHECKS)/signoff_inputs.txt
$(HANDOFF_CHECKS)/signoff_inputs.txt: $(HANDOFF_STAMP) flow/handoff/signoff_inputs.py
	@$(call handoff_need,$@,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_signoff,$(level))/report.json))
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 flow/handoff/signoff_inputs.py $(foreach level,$(HANDOFF_LEVELS),--report $(call handoff_signoff,$(level))/report.json) \
	  --out $(HANDOFF_LOGS)/signoff_inputs.txt > $(HANDOFF_LOGS)/signoff_inputs.log 2>&1 \
	  $(call handoff_run,$@,$(HANDOFF_LOGS)/signoff_inputs.log)
	cp $(HANDOFF_LOGS)/signoff_inputs.txt $@
	@tail -1 $@
	@$(call handoff_note,$@,python3 flow/handoff/signoff_inputs.py,report.json of both sign-off runs)

# SPARE CELLS
# Every spare cell of each level with its place and connections, for a metal-only change.
define handoff_spares
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)/spares/$(1)_spares.tsv
$(HANDOFF_DIR)/$(1)/spares/$(1)_spares.tsv: $(HANDOFF_STAMP) flow/handoff/spares.py
	@$$(call handoff_need,$$@,$(call handoff_build,$(1))/final.def)
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	python3 flow/handoff/spares.py --def $(call handoff_build,$(1))/final.def --out $$@ > $(HANDOFF_LOGS)/$(1)_spares.log 2>&1 \
	  $$(call handoff_run,$$@,$(HANDOFF_LOGS)/$(1)_spares.log)
	@cat $(HANDOFF_LOGS)/$(1)_spares.log
	@$$(call handoff_note,$$@,python3 flow/handoff/spares.py,$(call handoff_build,$(1))/final.def)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

# METAL REVISION 1
# The change list gives the spare gates used, every pin cut or made and the layers of each changed net's wire,
# from the ECO stage's log and the final DEF. The mask list gives every layer as changed or as released, from
# sign-off's frozen check for the layers that it compares and from a diff of the revised and the released DEF
# for the others. Both are made only in a revision's package.
HANDOFF_RELEASE := release 1.3
HANDOFF_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_CHANGE_LIST := $(HANDOFF_DIR)/toa_combiner/eco/change_list.txt
HANDOFF_MASK_LIST := $(HANDOFF_DIR)/toa_combiner/eco/mask_list.txt
change_list_command = python3 eco/change_list.py --level $(TOP_LEVEL) --def $(HANDOFF_TOP)/final.def $(addprefix --lef ,$(HANDOFF_LEFS))
mask_list_command = python3 flow/handoff/mask_list.py --def $(HANDOFF_TOP)/final.def --base $(HANDOFF_BASE_TOP)/final.def \
  $(addprefix --lef ,$(HANDOFF_LEFS)) --release "$(HANDOFF_RELEASE)"

ifneq ($(HANDOFF_ECO),)
HANDOFF_FILES += $(HANDOFF_CHANGE_LIST) $(HANDOFF_MASK_LIST)
endif

$(HANDOFF_CHANGE_LIST): $(HANDOFF_STAMP) eco/change_list.py flow/handoff/def_routing.py
	@$(call handoff_need,$@,$(HANDOFF_ECO_LOG) $(HANDOFF_TOP)/final.def)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(change_list_command) --log $(HANDOFF_ECO_LOG) --out $@ > $(HANDOFF_LOGS)/change_list.log 2>&1 \
	  $(call handoff_run,$@,$(HANDOFF_LOGS)/change_list.log)
	@cat $(HANDOFF_LOGS)/change_list.log
	@$(call handoff_note,$@,python3 eco/change_list.py,$(HANDOFF_ECO_LOG) and $(HANDOFF_TOP)/final.def)

$(HANDOFF_MASK_LIST): $(HANDOFF_STAMP) flow/handoff/mask_list.py flow/handoff/def_routing.py
	@$(call handoff_need,$@,$(call handoff_signoff,toa_combiner)/report.json signoff/$(TOP_LEVEL).toml \
	  $(HANDOFF_TOP)/final.def $(HANDOFF_BASE_TOP)/final.def)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(mask_list_command) --level $(TOP_LEVEL) --report $(call handoff_signoff,toa_combiner)/report.json \
	  --config signoff/$(TOP_LEVEL).toml --out $@ > $(HANDOFF_LOGS)/mask_list.log 2>&1 \
	  $(call handoff_run,$@,$(HANDOFF_LOGS)/mask_list.log)
	@cat $(HANDOFF_LOGS)/mask_list.log
	@$(call handoff_note,$@,python3 flow/handoff/mask_list.py,frozen check of $(call handoff_signoff,toa_combiner)/report.json and $(HANDOFF_TOP)/final.def against $(HANDOFF_BASE_TOP)/final.def)

# The change list must refuse the log with a gate line taken out, and the mask list a sign-off run of
# toa_combiner_eco1 whose frozen check failed.
.PHONY: handoff-eco-case
handoff-eco-case:
	$(if $(HANDOFF_ECO),,$(error handoff-eco-case reads release 1.4's ECO'd top and its sign-off configuration, which are rebuilt from release 1.4's commit 768acc3: run it there with TOP_LEVEL=toa_combiner$(GRADE_SUFFIX)_eco1))
	@mkdir -p $(HANDOFF_CASE)
	@sed -f tests/cases/change_list_gate_dropped.sed $(HANDOFF_ECO_LOG) > $(HANDOFF_CASE)/revision1.log
	@! cmp -s $(HANDOFF_ECO_LOG) $(HANDOFF_CASE)/revision1.log
	@$(change_list_command) --log $(HANDOFF_CASE)/revision1.log --out $(HANDOFF_CASE)/change_list.txt > $(HANDOFF_CASE)/change_list.log; \
	$(call handoff_refuses,change_list,the ECO log with one gate line taken out (tests/cases/change_list_gate_dropped.sed),$(HANDOFF_CASE)/change_list.log); \
	grep -q 'gate lines in groups' $(HANDOFF_CASE)/change_list.log || { echo "change_list failed for another reason"; exit 1; }
	@python3 flow/handoff/mask_list.py --def build/toa_combiner_eco1/final.def --base build/toa_combiner/final.def \
	  $(addprefix --lef ,$(HANDOFF_LEFS)) --release "$(HANDOFF_RELEASE)" --level toa_combiner_eco1 \
	  --report tests/cases/mask_list_frozen_failed.json --config signoff/toa_combiner_eco1.toml \
	  --out $(HANDOFF_CASE)/mask_list.txt > $(HANDOFF_CASE)/mask_list.log; \
	$(call handoff_refuses,mask_list,a run whose frozen check failed (tests/cases/mask_list_frozen_failed.json),$(HANDOFF_CASE)/mask_list.log); \
	grep -q 'frozen check .* did not pass' $(HANDOFF_CASE)/mask_list.log || { echo "mask_list failed for another reason"; exit 1; }

# The spare cells' share of each level's cells, area and leakage at SS, a figure for the run records.
.PHONY: spare-share
spare-share:
	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_env,$(level)) CORNER=slow $(PNR) flow/handoff/spare_share.tcl 2>&1 \
	  | grep '^spare_share:' || exit 1;)

# WITHDRAWN MACRO
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/netlist/$(level).v $(HANDOFF_DIR)/$(level)/netlist/$(level).pg.v)
HANDOFF_FILES += $(HANDOFF_CHECKS)/withdrawn_macro.txt
$(HANDOFF_CHECKS)/withdrawn_macro.txt: $(HANDOFF_NETLISTS) scripts/check_withdrawn_macro.sh
	mkdir -p $(@D)
	scripts/check_withdrawn_macro.sh $(HANDOFF_NETLISTS) > $@.log 2>&1 \
	  || { cat $@.log; $(call handoff_failed,$@,$$(grep -m1 instantiates $@.log || tail -1 $@.log)); exit 1; }
	mv $@.log $@
	@cat $@
	@$(call handoff_note,$@,scripts/check_withdrawn_macro.sh,the netlists of the package)

# MEMORY MAP
HANDOFF_FILES += $(HANDOFF_CHECKS)/memory_map.txt
$(HANDOFF_CHECKS)/memory_map.txt: $(HANDOFF_NETLISTS) scripts/checks/memory_map.py doc/memory_map.rst
	mkdir -p $(@D)
	python3 scripts/checks/memory_map.py --map doc/memory_map.rst $(CHECK_MEMORY_MAP_NETLISTS) $(HANDOFF_NETLISTS) > $@.log 2>&1 \
	  || { cat $@.log; $(call handoff_failed,$@,$$(grep '^memory_map:' $@.log | tail -1)); rm -f $@.log; exit 1; }
	mv $@.log $@
	@tail -1 $@
	@$(call handoff_note,$@,scripts/checks/memory_map.py as make check-memory-map runs it,the netlists of the package and doc/memory_map.rst)

# VIEW CHECKS
# The top's timing view read back as one cell of a harness with the top's own ports and constraints.
HANDOFF_HARNESS := $(HANDOFF_CHECKS)/toa_combiner_harness.v
HANDOFF_FILES += $(HANDOFF_HARNESS)
$(HANDOFF_HARNESS): $(HANDOFF_STAMP) flow/handoff/harness_netlist.py
	@$(call handoff_need,$@,$(HANDOFF_TOP)/final.v)
	mkdir -p $(@D)
	python3 flow/handoff/harness_netlist.py --netlist $(HANDOFF_TOP)/final.v --module toa_combiner --out $@
	@$(call handoff_note,$@,python3 flow/handoff/harness_netlist.py,ports of $(HANDOFF_TOP)/final.v)

# The harness reads the top's constraints of the mode, in which test_mode selects the view's arcs.
# $(1) view, $(2) corner of the harness, $(3) mode, $(4) table, $(5) log
define handoff_harness
$(4): $(1) $(HANDOFF_HARNESS) flow/handoff/harness.tcl flow/handoff/tables.tcl constraints/toa_combiner_$(3).sdc
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) CORNER=$(call handoff_role,$(2)) MODE=$(3) TOP=toa_combiner HARNESS=$(HANDOFF_HARNESS) \
	  LIB=$$< SDC=constraints/toa_combiner_$(3).sdc PORT_TABLE=$$@ $(PNR) flow/handoff/harness.tcl > $(5) 2>&1 $$(call handoff_run,$$@,$(5))
	@$$(call handoff_warnings,$$@,$(5))
	@grep '^harness:' $(5)
	@$$(call handoff_note,$$@,$(PNR) flow/handoff/harness.tcl,$$(notdir $$<) at $(2) in $(3))
endef
handoff_view = $(HANDOFF_DIR)/toa_combiner/lib/toa_combiner_$(call handoff_role,$(1)).lib

# $(1) corner, $(2) mode. The full comparison stays beside the verdict.
define handoff_views
HANDOFF_FILES += $(HANDOFF_CHECKS)/harness_ports_$(call handoff_mode_tag,$(2))$(1).tsv $(HANDOFF_CHECKS)/views_$(call handoff_mode_tag,$(2))$(1).txt
$(eval $(call handoff_harness,$(call handoff_view,$(1)),$(1),$(2),$(HANDOFF_CHECKS)/harness_ports_$(call handoff_mode_tag,$(2))$(1).tsv,$(HANDOFF_LOGS)/harness_$(call handoff_mode_tag,$(2))$(1).log))
$(HANDOFF_CHECKS)/views_$(call handoff_mode_tag,$(2))$(1).txt: $(HANDOFF_CHECKS)/harness_ports_$(call handoff_mode_tag,$(2))$(1).tsv \
    $(call handoff_port_table,$(2),$(1)) flow/handoff/compare_slacks.py
	python3 flow/handoff/compare_slacks.py --check views --label "$(call handoff_views_label,$(2),$(1))" --kind ports \
	  --reference $(call handoff_port_table,$(2),$(1)) --candidate $$< --bound $(HANDOFF_VIEWS_BOUND) \
	  $(addprefix --exempt ,$(HANDOFF_VIEWS_EXEMPT_$(2))) --report $$@.full > $$@.verdict \
	  || { cat $$@.verdict; $$(call handoff_failed,$$@,$$$$(tail -1 $$@.verdict)); \
	       mv -f $$@.full $(HANDOFF_LOGS)/$$(notdir $$@) 2>/dev/null; rm -f $$@.verdict; exit 1; }
	cat $$@.full $$@.verdict > $$@
	rm $$@.full $$@.verdict
	@tail -1 $$@
	@$$(call handoff_note,$$@,python3 flow/handoff/compare_slacks.py,$$(notdir $$(word 2,$$^)) and $$(notdir $$<))
endef
handoff_views_label = $(if $(filter func,$(1)),,$(1) )$(call handoff_role,$(2))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(corner),$(mode)))))

# The view checks alone, in both modes at every corner.
HANDOFF_VIEW_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_CHECKS)/views_$(call handoff_mode_tag,$(mode))$(corner).txt))

.PHONY: handoff-views
handoff-views:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(HANDOFF_MAKE) -k $(HANDOFF_VIEW_CHECKS) > $(HANDOFF_LOGS)/views.log 2>&1 || status=1; \
	grep -E '^(liberty|harness|views):' $(HANDOFF_LOGS)/views.log; \
	for report in $(HANDOFF_VIEW_CHECKS); do test -f $$report || { echo "handoff-views: no $$report"; status=1; }; done; \
	exit $$status

# The check must refuse the slow view read at the fast corner, and in shift a slow view whose mode select
# is inverted, so that shift reads the functional arcs.
HANDOFF_CASE := $(HANDOFF_LOGS)/cases
HANDOFF_CASE_INVERTED := $(HANDOFF_CASE)/toa_combiner_slow_select_inverted.lib
$(eval $(call handoff_harness,$(call handoff_view,SS),FF,func,$(HANDOFF_CASE)/harness_ports_slow_view_FF.tsv,$(HANDOFF_CASE)/harness_slow_view_FF.log))
$(eval $(call handoff_harness,$(HANDOFF_CASE_INVERTED),SS,shift,$(HANDOFF_CASE)/harness_ports_shift_inverted_SS.tsv,$(HANDOFF_CASE)/harness_shift_inverted_SS.log))

$(HANDOFF_CASE_INVERTED): $(call handoff_view,SS) tests/cases/views_select_inverted.sed
	mkdir -p $(@D)
	sed -f tests/cases/views_select_inverted.sed $< > $@
	! cmp -s $< $@

# $(1) check, $(2) what the bad input is, $(3) log of the comparison. Only a verdict of FAIL counts as a
# refusal; a comparison that cannot run ends with 2.
define handoff_refuses
status=$$?; \
tail -1 $(3); \
if [ $$status -eq 0 ]; then echo "$(1) passed $(2)"; exit 1; fi; \
if [ $$status -ne 1 ] || ! grep -q '^$(1): FAIL' $(3); then echo "$(1) failed on $(2) without its verdict"; exit 1; fi; \
echo "$(1) refuses $(2)"
endef

.PHONY: handoff-views-case
handoff-views-case: $(HANDOFF_CASE)/harness_ports_slow_view_FF.tsv $(HANDOFF_CHECKS)/final_ports_FF.tsv \
    $(HANDOFF_CASE)/harness_ports_shift_inverted_SS.tsv $(call handoff_port_table,shift,SS)
	@mkdir -p $(HANDOFF_CASE)
	@python3 flow/handoff/compare_slacks.py --check views --label "slow view at FF" --kind ports \
	  --reference $(HANDOFF_CHECKS)/final_ports_FF.tsv --candidate $< --bound $(HANDOFF_VIEWS_BOUND) \
	  $(addprefix --exempt ,$(HANDOFF_VIEWS_EXEMPT_func)) > $(HANDOFF_CASE)/views.log; \
	$(call handoff_refuses,views,the slow view at the fast corner,$(HANDOFF_CASE)/views.log)
	@python3 flow/handoff/compare_slacks.py --check views --label "shift slow, mode select inverted" --kind ports \
	  --reference $(call handoff_port_table,shift,SS) --candidate $(HANDOFF_CASE)/harness_ports_shift_inverted_SS.tsv \
	  --bound $(HANDOFF_VIEWS_BOUND) $(addprefix --exempt ,$(HANDOFF_VIEWS_EXEMPT_shift)) > $(HANDOFF_CASE)/views_shift.log; \
	$(call handoff_refuses,views,the slow view in shift with its mode select inverted (tests/cases/views_select_inverted.sed),$(HANDOFF_CASE)/views_shift.log)

# FLAT TIMING ACROSS THE HIERARCHY
# Every partition pin timed flat, both final netlists with sign-off's extraction of each level, against the
# top's own timing with the partition's views. The figures go into the package whatever they show;
# handoff-flat holds them to the bound.
define handoff_flat
HANDOFF_FILES += $(HANDOFF_CHECKS)/flat_pins_$(1)_$(2).tsv $(HANDOFF_CHECKS)/flat_$(1)_$(2).txt
$(HANDOFF_CHECKS)/flat_pins_$(1)_$(2).tsv: $(HANDOFF_STAMP) flow/handoff/flat.tcl flow/handoff/tables.tcl
	@$$(call handoff_need,$$@,$(HANDOFF_CHAIN)/final.v $(HANDOFF_TOP)/final.v $(call handoff_signoff,toa_chain)/parasitics/$(2).spef \
	  $(call handoff_signoff,toa_combiner)/parasitics/$(2).spef $(call handoff_signoff,toa_combiner)/timing/$(1)/$(2)/effective.sdc)
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	KIT_DIR=$(KIT_DIR) BUILD_DIR=$(HANDOFF_CHAIN) DESIGN=toa_chain SETTINGS=$(CHAIN_SETTINGS) THREADS=$(THREADS) \
	  SDC=constraints/toa_combiner_$(1).sdc MODE=$(1) CORNER=$(call handoff_role,$(2)) \
	  CHAIN_NETLIST=$(HANDOFF_CHAIN)/final.v TOP_NETLIST=$(HANDOFF_TOP)/final.v \
	  CHAIN_SPEF=$(call handoff_signoff,toa_chain)/parasitics/$(2).spef TOP_SPEF=$(call handoff_signoff,toa_combiner)/parasitics/$(2).spef \
	  REFERENCE_SDC=$(call handoff_signoff,toa_combiner)/timing/$(1)/$(2)/effective.sdc CONSTRAINTS_COPY=$(HANDOFF_LOGS)/flat_$(1)_$(2).sdc \
	  PIN_TABLE=$$@ $(PNR) flow/handoff/flat.tcl > $(HANDOFF_LOGS)/flat_$(1)_$(2).log 2>&1 \
	  $$(call handoff_run,$$@,$(HANDOFF_LOGS)/flat_$(1)_$(2).log)
	@$$(call handoff_warnings,$$@,$(HANDOFF_LOGS)/flat_$(1)_$(2).log)
	@grep '^flat:' $(HANDOFF_LOGS)/flat_$(1)_$(2).log
	@$$(call handoff_note,$$@,$(PNR) flow/handoff/flat.tcl,both final netlists with the $(2) extraction of sign-off)

$(HANDOFF_CHECKS)/flat_$(1)_$(2).txt: $(HANDOFF_CHECKS)/flat_pins_$(1)_$(2).tsv $(HANDOFF_CHECKS)/view_pins_$(1)_$(2).tsv \
    flow/handoff/compare_slacks.py
	python3 flow/handoff/compare_slacks.py --check flat --label "$(1) $(2)" --kind pins --reference $$< \
	  --candidate $(HANDOFF_CHECKS)/view_pins_$(1)_$(2).tsv --bound $(HANDOFF_FLAT_BOUND) --report $$@.full > $$@.verdict; \
	  test $$$$? -le 1 || { cat $$@.verdict; $$(call handoff_failed,$$@,$$$$(tail -1 $$@.verdict)); rm -f $$@.full $$@.verdict; exit 1; }
	cat $$@.full $$@.verdict > $$@
	rm $$@.full $$@.verdict
	@tail -1 $$@
	@$$(call handoff_note,$$@,python3 flow/handoff/compare_slacks.py,flat_pins_$(1)_$(2).tsv and view_pins_$(1)_$(2).tsv)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_flat,$(mode),$(corner)))))

.PHONY: handoff-flat handoff-flat-case
handoff-flat: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/flat_$(mode)_$(corner).txt))
	@status=0; for report in $^; do tail -1 $$report; grep -q '^flat: PASS' $$report || status=1; done; exit $$status

# The check must refuse flat timing at the slow corner against the views' timing at the fast one.
handoff-flat-case: $(HANDOFF_CHECKS)/flat_pins_func_SS.tsv $(HANDOFF_CHECKS)/view_pins_func_FF.tsv
	@mkdir -p $(HANDOFF_CASE)
	@python3 flow/handoff/compare_slacks.py --check flat --label "flat SS against views FF" --kind pins \
	  --reference $< --candidate $(word 2,$^) --bound $(HANDOFF_FLAT_BOUND) > $(HANDOFF_CASE)/flat.log; \
	$(call handoff_refuses,flat,flat timing at SS against the views at FF,$(HANDOFF_CASE)/flat.log)

# The manifest must refuse sign-off constraints of another grade than the package's.
.PHONY: handoff-manifest-case
handoff-manifest-case:
	@mkdir -p $(HANDOFF_CASE)/manifest
	@cp tests/cases/manifest_effective_1100.sdc $(HANDOFF_CASE)/manifest/func_SS.sdc
	@echo $(HANDOFF_CASE)/manifest/func_SS.sdc > $(HANDOFF_CASE)/manifest_expected.txt
	@python3 flow/handoff/manifest.py --package $(HANDOFF_CASE)/manifest --expected $(HANDOFF_CASE)/manifest_expected.txt \
	  --notes $(HANDOFF_CASE)/manifest_notes --out $(HANDOFF_CASE)/manifest/MANIFEST.tsv --grade 1200 --constraints $(TOP_FUNC_SDC) \
	  --effective toa_combiner_1200=$(HANDOFF_CASE)/manifest/func_SS.sdc > $(HANDOFF_CASE)/manifest.log; \
	$(call handoff_refuses,manifest,1.1 GHz constraints in a package of the 1.2 GHz grade (tests/cases/manifest_effective_1100.sdc),$(HANDOFF_CASE)/manifest.log)

# PACKAGE
# Every step runs even when one before it fails, then the manifest lists each file, and each missing one
# with its reason, and the target fails if anything is missing.
.PHONY: handoff handoff-files
handoff-files: $(HANDOFF_FILES)

handoff:
	rm -rf $(HANDOFF_LOGS)/failed
	@status=0; \
	$(HANDOFF_MAKE) -k handoff-files || status=1; \
	mkdir -p $(HANDOFF_LOGS); \
	printf '%s\n' $(HANDOFF_FILES) > $(HANDOFF_LOGS)/expected.txt; \
	python3 flow/handoff/manifest.py --package $(HANDOFF_DIR) --expected $(HANDOFF_LOGS)/expected.txt \
	  --notes $(HANDOFF_LOGS) --out $(HANDOFF_DIR)/MANIFEST.tsv --grade $(GRADE) --constraints $(TOP_FUNC_SDC) \
	  $(foreach level,$(HANDOFF_LEVELS),--effective $(call handoff_level,$(level))=$(HANDOFF_DIR)/$(level)/sdc/effective/func_SS.sdc) \
	  || status=1; \
	exit $$status

endif
