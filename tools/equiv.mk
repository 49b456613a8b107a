# Equivalence of the final netlists of A0 and B0 with the patched RTL, by eqcheck
#
# The reference is the patched RTL (RTL_ECO) without scan_out, and each
# netlist is compared as a copy without it, with scan_en held at 0. eqcheck
# refuses paths through the build link and inputs in its own folder, hence the
# real paths and in/.

EQCHECK ?= eqcheck
EQUIV_LIBERTY ?= $(SYNTH_LIBERTY)
EQUIV_RTL ?= $(RTL_ECO)
EQUIV_HINTS = $(realpath $(BUILD)/synth_stages)

# One job: the netlist, then the job's folder
define equiv_job
	@test -f "$(1)" || (echo "equiv: no netlist $(1)"; exit 1)
	@test -n "$(EQUIV_HINTS)" || (echo "equiv: no synthesis stages under $(BUILD)/synth_stages"; exit 1)
	@echo "equiv: $(1) against $(firstword $(EQUIV_RTL)) and the rest of its RTL, in $(2)"
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@$(GATESYN) ref --top $(DESIGN) $(foreach library,$(EQUIV_LIBERTY),--lib $(library)) \
	  -G WINDOW_DEPTH=$(WINDOW_DEPTH) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(EQUIV_RTL) > $(2)/ref.log 2>&1 \
	  || (tail -20 $(2)/ref.log; exit 1)
	@python3 scripts/remove_ports.py $(1) $(2)/in/net.v --top $(DESIGN) --port scan_out
	@sed -e 's|@TOP@|$(DESIGN)|' -e 's|@HINTS@|$(EQUIV_HINTS)|' \
	  -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBERTY) | sed 's/ /, /g')|" tools/eqcheck/pfb.yaml.in > $(2)/job.yaml
	@echo "netlist $(1)" > $(2)/netlist.txt
	@echo "rtl $(EQUIV_RTL)" >> $(2)/netlist.txt
	@cd $(2) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|points that differ" equiv.log | tail -3; \
	  case $$status in \
	    0) echo "equiv: PASS, $(1) equals the RTL";; \
	    1) echo "equiv: FAIL, $(1) differs from the RTL";; \
	    *) echo "equiv: FAIL, no answer (exit $$status), see $(2)/equiv.log";; \
	  esac; exit $$status
endef

.PHONY: equiv equiv-b0
# The layout is brought up to date first, so each netlist always follows the RTL.
equiv: final rtl-eco
	$(call equiv_job,$(RESULTS)/6_final.v,$(realpath $(BUILD))/equiv)

equiv-b0: b0 rtl-eco
	$(call equiv_job,$(B0_RESULTS)/6_final.v,$(realpath $(B0_BUILD))/equiv)
