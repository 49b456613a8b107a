# Equivalence of the flow's last netlist with the RTL, by eqcheck
#
# The reference is the RTL without scan_out, and the netlist is compared as a
# copy without it, with scan_en held at 0. eqcheck refuses paths through the
# build link and inputs in its own folder, hence the real path and in/.

EQCHECK ?= eqcheck
EQUIV_LIBERTY ?= $(SYNTH_LIBERTY)
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_HINTS = $(realpath $(BUILD)/synth_stages)
EQUIV_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: equiv
# The final stage is brought up to date first, so the netlist always follows the RTL.
equiv: final
	@test -n "$(EQUIV_NETLIST)" || (echo "equiv: the flow has written no netlist yet"; exit 1)
	@test -n "$(EQUIV_HINTS)" || (echo "equiv: no synthesis stages under $(BUILD)/synth_stages"; exit 1)
	@echo "equiv: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(GATESYN) ref --top $(DESIGN) $(foreach library,$(EQUIV_LIBERTY),--lib $(library)) \
	  -G WINDOW_DEPTH=$(WINDOW_DEPTH) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	@python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN) --port scan_out
	@sed -e 's|@TOP@|$(DESIGN)|' -e 's|@HINTS@|$(EQUIV_HINTS)|' \
	  -e "s|@LIBERTY@|$(shell echo $(EQUIV_LIBERTY) | sed 's/ /, /g')|" tools/eqcheck/pfb.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "netlist $(EQUIV_NETLIST)" > $(EQUIV_DIR)/netlist.txt
	@cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|points that differ" equiv.log | tail -3; \
	  case $$status in \
	    0) echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL";; \
	    1) echo "equiv: FAIL, the netlist differs from the RTL";; \
	    *) echo "equiv: FAIL, no answer (exit $$status), see $(EQUIV_DIR)/equiv.log";; \
	  esac; exit $$status
