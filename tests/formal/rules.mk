# FORMAL PROOFS
# A proof passes only when every one of its tasks reports PASS. A counterexample, an undecided induction, a
# time-out or an error fails it. The *-case target runs the same proof with one unit replaced by its copy
# patched from tests/cases and passes only when a task there fails with a counterexample.
FORMAL_BUILD ?= build/formal
FORMAL := sby -f -j 2
FORMAL_PROOFS := load_state

.PHONY: prove prove-case $(addprefix prove-,$(FORMAL_PROOFS)) $(addprefix prove-case-,$(FORMAL_PROOFS))

prove: $(addprefix prove-,$(FORMAL_PROOFS))

prove-case: $(addprefix prove-case-,$(FORMAL_PROOFS))

# $(1) proof, $(2) .sby file, $(3) work folder. Prints each task's verdict and sets status and verdicts.
define formal_run
	mkdir -p $(3); \
	$(FORMAL) --prefix $(3)/$(1) $(2) > $(3)/$(1).log 2>&1; \
	status=$$?; \
	verdicts=; \
	tasks=$$(sby --dumptasks $(2)); \
	test -n "$$tasks" || { echo "$(1): no tasks in $(2)"; status=1; }; \
	for task in $$tasks; do \
	  verdict=$$(cut -d' ' -f1 $(3)/$(1)_$$task/status 2>/dev/null); \
	  verdict=$${verdict:-ERROR}; \
	  echo "$(1) $$task: $$verdict"; \
	  verdicts="$$verdicts $$verdict"; \
	  test "$$verdict" = PASS || status=1; \
	done
endef

# LOAD STATE
# The loader is busy in the first cycle of the sequencer's load state, and the count is 1 when the noise pass
# begins. The first holds with the loader as the top joins it; the second holds for any loader timing.
prove-load_state:
	@$(call formal_run,load_state,tests/formal/load_state.sby,$(FORMAL_BUILD)); \
	  if [ $$status -ne 0 ]; then grep -E 'Assert failed|FAIL|ERROR|TIMEOUT|UNKNOWN' $(FORMAL_BUILD)/load_state.log | head -10; fi; \
	  test $$status -eq 0

# Two bad inputs: a sequencer that sets the count while the loader is busy rather than as the load ends, and
# a loader that starts one edge after the load state.
LOAD_STATE_CASES := tests/cases/load_state_count_at_busy.patch tests/cases/load_state_loader_late.patch

prove-case-load_state:
	@for case_patch in $(LOAD_STATE_CASES); do \
	  name=$$(basename $$case_patch .patch); \
	  work=$(FORMAL_BUILD)/cases/$$name; \
	  target=$$(sed -n 's|^--- \([^[:space:]]*\).*|\1|p' $$case_patch | head -1); \
	  test -f "$$target" || { echo "$$case_patch names no file of the checkout"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work; \
	  patch -s -o - $$target $$case_patch > $$work/$$(basename $$target) || exit 1; \
	  sed "s|^$$target\$$|$$work/$$(basename $$target)|" tests/formal/load_state.sby > $$work/load_state.sby; \
	  grep -q "^$$work/" $$work/load_state.sby || { echo "load_state.sby does not read $$target"; exit 1; }; \
	  $(call formal_run,load_state,$$work/load_state.sby,$$work); \
	  if [ $$status -eq 0 ]; then echo "load_state passed $$case_patch"; exit 1; fi; \
	  for verdict in $$verdicts; do \
	    case $$verdict in PASS|FAIL) ;; *) echo "load_state did not finish on $$case_patch"; exit 1;; esac; \
	  done; \
	  case " $$verdicts " in *" FAIL "*) ;; *) echo "load_state gave no counterexample on $$case_patch"; exit 1;; esac; \
	  echo "load_state refuses $$case_patch"; \
	done

# BAD INPUT OF A PROOF
# $(1) proof, $(2) case patch. The proof reads the one file that the patch names from its patched copy, and
# must end with a counterexample.
define formal_case
	name=$$(basename $(2) .patch); \
	work=$(FORMAL_BUILD)/cases/$$name; \
	target=$$(sed -n 's|^--- \([^[:space:]]*\).*|\1|p' $(2) | head -1); \
	test -f "$$target" || { echo "$(2) names no file of the checkout"; exit 1; }; \
	rm -rf $$work; mkdir -p $$work; \
	patch -s -o - $$target $(2) > $$work/$$(basename $$target) || exit 1; \
	sed "s|^$$target\$$|$$work/$$(basename $$target)|" tests/formal/$(1).sby > $$work/$(1).sby; \
	grep -q "^$$work/" $$work/$(1).sby || { echo "$(1).sby does not read $$target"; exit 1; }; \
	$(call formal_run,$(1),$$work/$(1).sby,$$work); \
	if [ $$status -eq 0 ]; then echo "$(1) passed $(2)"; exit 1; fi; \
	for verdict in $$verdicts; do \
	  case $$verdict in PASS|FAIL) ;; *) echo "$(1) did not finish on $(2)"; exit 1;; esac; \
	done; \
	case " $$verdicts " in *" FAIL "*) ;; *) echo "$(1) gave no counterexample on $(2)"; exit 1;; esac; \
	echo "$(1) refuses $(2)"
endef

# DATAPATH GATE
# The partition's datapath gate is open on every edge that moves a read through the datapath, for any command
# stream, and every valid term of the gate is zero from the third cycle of a reset. The bad input closes the
# gate one edge before the last stage loads pwr_data.
.PHONY: prove-datapath_gate prove-case-datapath_gate

prove: prove-datapath_gate

prove-case: prove-case-datapath_gate

prove-datapath_gate:
	@$(call formal_run,datapath_gate,tests/formal/datapath_gate.sby,$(FORMAL_BUILD)); \
	  if [ $$status -ne 0 ]; then grep -E 'Assert failed|FAIL|ERROR|TIMEOUT|UNKNOWN' $(FORMAL_BUILD)/datapath_gate.log | head -10; fi; \
	  test $$status -eq 0

prove-case-datapath_gate:
	@$(call formal_case,datapath_gate,tests/cases/datapath_gate_short_drain.patch)

# READ PATTERN
# With the sequencer, the calibration loader and a partition joined as in the top, no macro is enabled at the
# edge after one that reads it, and every run of read commands is at least two long. The bad input is a
# sequencer that starts before the buffers are full.
.PHONY: prove-read_pattern prove-case-read_pattern

prove: prove-read_pattern

prove-case: prove-case-read_pattern

prove-read_pattern:
	@$(call formal_run,read_pattern,tests/formal/read_pattern.sby,$(FORMAL_BUILD)); \
	  if [ $$status -ne 0 ]; then grep -E 'Assert failed|FAIL|ERROR|TIMEOUT|UNKNOWN' $(FORMAL_BUILD)/read_pattern.log | head -10; fi; \
	  test $$status -eq 0

prove-case-read_pattern:
	@$(call formal_case,read_pattern,tests/cases/read_pattern_early_start.patch)

# SEQUENCE NUMBER
# Every record taken from the top's result port carries the number of the record before it plus one, modulo 2^16,
# and the first record after a core reset carries 0 (task port). The top is proved with its partitions and the
# fabric side of the snapshot cut out, so their outputs are free, and with only clk_core left. At every edge, from
# any state, the sequencer's number steps by one at a start edge, holds otherwise and clears in reset (task counter).
# The bad inputs are a sequencer whose bit 15 reads 0 and one that holds at 16'hFFFF. Each must give a counterexample
# in the counter task's base case, and must fail the port task's induction or base case.
.PHONY: prove-sequence prove-case-sequence

prove: prove-sequence

prove-case: prove-case-sequence

prove-sequence:
	@$(call formal_run,sequence,tests/formal/sequence.sby,$(FORMAL_BUILD)); \
	  if [ $$status -ne 0 ]; then grep -E 'Assert failed|FAIL|ERROR|TIMEOUT|UNKNOWN' $(FORMAL_BUILD)/sequence.log | head -10; fi; \
	  test $$status -eq 0

SEQUENCE_CASES := tests/cases/sequence_bit15_stuck.patch tests/cases/sequence_no_wrap.patch

# A failed induction step leaves the port task UNKNOWN, since its base case cannot reach the counter's top half.
prove-case-sequence:
	@for case_patch in $(SEQUENCE_CASES); do \
	  name=$$(basename $$case_patch .patch); \
	  work=$(FORMAL_BUILD)/cases/$$name; \
	  target=$$(sed -n 's|^--- \([^[:space:]]*\).*|\1|p' $$case_patch | head -1); \
	  test -f "$$target" || { echo "$$case_patch names no file of the checkout"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work; \
	  patch -s -o - $$target $$case_patch > $$work/$$(basename $$target) || exit 1; \
	  sed "s|^$$target\$$|$$work/$$(basename $$target)|" tests/formal/sequence.sby > $$work/sequence.sby; \
	  grep -q "^$$work/" $$work/sequence.sby || { echo "sequence.sby does not read $$target"; exit 1; }; \
	  $(call formal_run,sequence,$$work/sequence.sby,$$work); \
	  if [ $$status -eq 0 ]; then echo "sequence passed $$case_patch"; exit 1; fi; \
	  counter=$$(cut -d' ' -f1 $$work/sequence_counter/status 2>/dev/null); \
	  test "$$counter" = FAIL || { echo "sequence counter gave no counterexample on $$case_patch"; exit 1; }; \
	  port=$$(cut -d' ' -f1 $$work/sequence_port/status 2>/dev/null); \
	  case $$port in \
	    FAIL) ;; \
	    PASS) echo "sequence port passed $$case_patch"; exit 1;; \
	    UNKNOWN) grep -q 'returned FAIL for induction' $$work/sequence_port/logfile.txt \
	      || { echo "sequence port did not finish on $$case_patch"; exit 1; };; \
	    *) echo "sequence port did not finish on $$case_patch"; exit 1;; \
	  esac; \
	  echo "sequence refuses $$case_patch"; \
	done
