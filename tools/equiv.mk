# eqcheck jobs: the final netlists against their RTL, and C0's gating steps
#
# The reference is the patched RTL (RTL_ECO) without scan_out, and each
# netlist is compared as a copy without it, with scan_en held at 0. eqcheck
# refuses paths through the build link and inputs in its own folder, hence the
# real paths and in/.

EQCHECK ?= eqcheck
EQUIV_LIBERTY ?= $(SYNTH_LIBERTY)
EQUIV_RTL ?= $(RTL_ECO)
EQUIV_HINTS = $(realpath $(BUILD)/synth_stages)
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_BUDGET ?= 3600
# Keys added to the job, separated by semicolons
EQUIV_KEYS ?=
EQUIV_REF_OPTIONS ?=
# A command that edits the netlist's copy, its last word the file
EQUIV_NETLIST_EDIT ?=

# One job: the netlist, the job's folder, and "differs" for a netlist with a
# planted fault, which passes only when eqcheck finds it
# eqcheck stops itself at its budget with exit 2. The outer timeout, five
# minutes later, catches a job that hangs past it. A key of EQUIV_KEYS
# replaces the template's line of the same name.
define equiv_job
	@case "$(2)" in /*/*) ;; *) echo "equiv: the job folder $(2) has no real path"; exit 1;; esac
	@test -f "$(1)" || (echo "equiv: no netlist $(1)"; exit 1)
	@test -n "$(EQUIV_HINTS)" || (echo "equiv: no synthesis stages under $(BUILD)/synth_stages"; exit 1)
	@echo "equiv: $(1) against $(firstword $(EQUIV_RTL)) and the rest of its RTL, in $(2)"
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@$(GATESYN) ref --top $(DESIGN) $(foreach library,$(EQUIV_LIBERTY),--lib $(library)) \
	  -G WINDOW_DEPTH=$(WINDOW_DEPTH) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) $(EQUIV_REF_OPTIONS) \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(EQUIV_RTL) > $(2)/ref.log 2>&1 \
	  || (tail -20 $(2)/ref.log; exit 1)
	@$(if $(EQUIV_REMOVED_PORTS),python3 scripts/remove_ports.py $(1) $(2)/in/net.v --top $(DESIGN) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)),cp $(1) $(2)/in/net.v)
	@$(if $(EQUIV_NETLIST_EDIT),$(EQUIV_NETLIST_EDIT) $(2)/in/net.v)
	@echo '$(EQUIV_KEYS)' | tr ';' '\n' | sed -e 's/^ *//' -e '/^$$/d' > $(2)/keys.yaml
	@sed -e 's|@TOP@|$(DESIGN)|' -e 's|@HINTS@|$(EQUIV_HINTS)|' -e 's|^budget_wall_s: .*|budget_wall_s: $(EQUIV_BUDGET)|' \
	  -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBERTY) | sed 's/ /, /g')|" tools/eqcheck/pfb.yaml.in \
	  | awk -F: -v keys=$(2)/keys.yaml 'BEGIN { while ((getline line < keys) > 0) { split(line, part, ":"); added[part[1]] } } !($$1 in added)' \
	  > $(2)/job.yaml
	@cat $(2)/keys.yaml >> $(2)/job.yaml
	@echo "netlist $(1)" > $(2)/netlist.txt
	@echo "rtl $(EQUIV_RTL)" >> $(2)/netlist.txt
	@cd $(2) && start=$$(date +%s); \
	  timeout $$(($(EQUIV_BUDGET) + 300)) $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  seconds=$$(($$(date +%s) - start)); \
	  grep -E "Verdict|points that differ|Found difference for PO" equiv.log | tail -4; \
	  case $$status in \
	    0) result="no EQUIVALENT verdict (exit 0)"; grep -q "Verdict: EQUIVALENT" equiv.log && result=equal;; \
	    1) result=different;; \
	    124) result="timed out";; \
	    *) result="no answer (exit $$status)";; \
	  esac; \
	  echo "equiv: eqcheck ended after $$seconds s: $$result"; \
	  if [ "$$result" = $(if $(3),different,equal) ]; then \
	    echo "equiv: PASS, $(if $(3),the planted fault in $(1) is found,$(1) equals the RTL)"; \
	  else \
	    echo "equiv: FAIL, $(if $(3),the planted fault in $(1) is not found,$(1) against the RTL): $$result (see $(2)/equiv.log)"; \
	    exit 1; \
	  fi
endef

.PHONY: equiv equiv-b0
# The layout is brought up to date first, so each netlist always follows the RTL.
equiv: final rtl-eco
	$(call equiv_job,$(RESULTS)/6_final.v,$(realpath $(BUILD))/equiv)

equiv-b0: b0 rtl-eco
	$(call equiv_job,$(B0_RESULTS)/6_final.v,$(realpath $(B0_BUILD))/equiv)

# C0 step proofs
# Each clock-gating change of C0 is proved against the RTL before it, with the
# clock gates read as enables. Step 1, the reset opening the bank timers' gate,
# is the reference, and step 4 changes a register's value, so neither is
# proved here.
#
# Over the whole design eqcheck found no relation between the registers once
# the new gates were in (exit 2 in every try, most at the budget), while the
# changed unit alone passed in minutes. So each job keeps the top and the changed
# units, and every other unit is a black box on both sides, compared at its
# pins. That holds only while those units' files are the same in both steps,
# which the job checks first. reg_clk and reg_rst_n then reach boxes alone, and
# the job names neither.
C0_STEPS := build/c0-steps
C0_STEP_THREADS := 4
C0_UNITS := pfb_bank_timers pfb_buffer pfb_exit pfb_intake pfb_reg_cdc pfb_regs pfb_req_port pfb_return pfb_ring \
  pfb_slots pfb_window
C0_STEP_KEYS := clock: [clk]; reset: {rst_n: 0}; reset_cycles: 2; clock_gates: as_enables

# eqcheck pairs registers by name first. Against step 1 it found no partner
# for the slot table's registers under their group names (exit 2 after 10
# minutes), and with the names of the ungated table it passed in half a
# minute, so the netlist's copy gets those names back.
C0_SLOT_NAMES = python3 tools/eqcheck/slot_names.py
c0_step_rtl = $(patsubst rtl/%,$(1)/%,$(RTL))

# One proof: target, folder under C0_STEPS, RTL after, RTL before, units built
# in full, and "differs" where the RTL after holds a planted fault
define c0_step_proof
.PHONY: $(1) $(1)-netlist
$(1)-netlist: rtl-c0
	@for file in $(filter-out $(DESIGN).sv $(addsuffix .sv,$(5)),$(notdir $(RTL))); do \
	  cmp -s $(3)/$$$$file $(4)/$$$$file \
	    || { echo "equiv: $$$$file differs between $(3) and $(4), but its unit is a black box"; exit 1; }; \
	done
	@mkdir -p $(C0_STEPS)/$(2)/synth
	@env DESIGN_NAME=$(DESIGN) WINDOW_DEPTH=$(WINDOW_DEPTH) SYNTH_SOURCES="$$(abspath $$(call c0_step_rtl,$(3)))" \
	  SYNTH_BOXES="$(filter-out $(5),$(C0_UNITS))" SYNTH_LIBERTY="$$(SYNTH_LIBERTY)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(C0_STEP_THREADS) SYNTH_NETLIST=$$(abspath $(C0_STEPS)/$(2)/synth/$(DESIGN).v) \
	  SYNTH_STAGES=$$(abspath $(C0_STEPS)/$(2)/synth_stages) \
	  $$(GATESYN) tools/eqcheck/boxed_synth.tcl > $(C0_STEPS)/$(2)/synth/synth.log 2>&1 \
	  || (tail -20 $(C0_STEPS)/$(2)/synth/synth.log; exit 1)

$(1): BUILD = $(C0_STEPS)/$(2)
$(1): EQUIV_RTL = $$(call c0_step_rtl,$(4))
$(1): EQUIV_REF_OPTIONS = $(foreach unit,$(filter-out $(5),$(C0_UNITS)),--blackbox $(unit)) --boxes-by-parameters
$(1): EQUIV_REMOVED_PORTS =
$(1): EQUIV_BUDGET = 1200
$(1): EQUIV_KEYS = $(C0_STEP_KEYS)
$(1): EQUIV_NETLIST_EDIT = $(if $(and $(filter pfb_slots,$(5)),$(filter %/step1,$(4))),$(C0_SLOT_NAMES))
$(1): $(1)-netlist
	$$(call equiv_job,$(C0_STEPS)/$(2)/synth/$(DESIGN).v,$$(realpath $(C0_STEPS)/$(2))/equiv,$(6))
endef

$(eval $(call c0_step_proof,equiv-c0-step2,step2,$(RTL_C0_DIR)/step2,$(RTL_C0_DIR)/step1,pfb_slots))
$(eval $(call c0_step_proof,equiv-c0-step3,step3,$(RTL_C0_DIR)/step3,$(RTL_C0_DIR)/step2,pfb_window))

# both gating changes at once, step 3 against step 1
$(eval $(call c0_step_proof,equiv-c0-steps-summary,steps,$(RTL_C0_DIR)/step3,$(RTL_C0_DIR)/step1,pfb_slots pfb_window))

.PHONY: equiv-c0-steps
equiv-c0-steps: equiv-c0-step2 equiv-c0-step3 equiv-c0-steps-summary

# Planted faults
# Each copy of a step's RTL drops one term of one gate's enable: slot group 0
# misses fills, and row 0's upper segment of the window misses the clears of
# other entries' inserts. The step's proof must find each one.
C0_BAD := $(C0_STEPS)/bad
C0_FAULT_FILE_step2 := pfb_slots.sv
C0_FAULT_EDIT_step2 := s/{GROUPS{fill_valid}}/{{(GROUPS-1){fill_valid}}, 1'b0}/
C0_FAULT_FILE_step3 := pfb_window.sv
C0_FAULT_EDIT_step3 := s/(insert\[i\] | |(upper & insert\[N-1:1\]))/(insert[i])/

.PHONY: c0-bad-step2-rtl c0-bad-step3-rtl
c0-bad-step2-rtl c0-bad-step3-rtl: c0-bad-%-rtl: rtl-c0
	rm -rf $(C0_BAD)/$*/rtl
	mkdir -p $(C0_BAD)/$*/rtl
	cp $(RTL_C0_DIR)/$*/*.sv $(C0_BAD)/$*/rtl/
	sed -i "$(C0_FAULT_EDIT_$*)" $(C0_BAD)/$*/rtl/$(C0_FAULT_FILE_$*)
	@! cmp -s $(RTL_C0_DIR)/$*/$(C0_FAULT_FILE_$*) $(C0_BAD)/$*/rtl/$(C0_FAULT_FILE_$*) \
	  || (echo "equiv: the fault was not planted in $(C0_FAULT_FILE_$*)"; exit 1)

$(eval $(call c0_step_proof,equiv-c0-bad-step2,bad/step2,$(C0_BAD)/step2/rtl,$(RTL_C0_DIR)/step1,pfb_slots,differs))
$(eval $(call c0_step_proof,equiv-c0-bad-step3,bad/step3,$(C0_BAD)/step3/rtl,$(RTL_C0_DIR)/step2,pfb_window,differs))
$(eval $(call c0_step_proof,equiv-c0-bad-steps,bad/steps,$(C0_BAD)/step3/rtl,$(RTL_C0_DIR)/step1,pfb_slots pfb_window,differs))
equiv-c0-bad-step2-netlist: c0-bad-step2-rtl
equiv-c0-bad-step3-netlist equiv-c0-bad-steps-netlist: c0-bad-step3-rtl

.PHONY: equiv-c0-steps-bad
equiv-c0-steps-bad: equiv-c0-bad-step2 equiv-c0-bad-step3 equiv-c0-bad-steps

# C0's final netlist against C0's own RTL, with C0's synthesis stages as
# hints. C0's variables come from c0.mk, which is read after this file. As
# for A0, the layout is brought up to date first, because a netlist left from
# an earlier set of C0 patches fails against the current RTL.
.PHONY: equiv-c0
equiv-c0: EQUIV_RTL = $(RTL_C0)
equiv-c0: BUILD = $(C0_BUILD)
equiv-c0: EQUIV_BUDGET = 1200
equiv-c0: c0 rtl-c0
	$(call equiv_job,$(C0_RESULTS)/6_final.v,$(realpath $(C0_BUILD))/equiv)
