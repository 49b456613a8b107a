# Hand-off views of the A0, B0 and C0 layouts, written by laypnr

VIEWS ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# A0 is the flow's final layout, B0 the ECO's, and C0 the final layout of C0's
# own flow. Each final database is written by the same rule as the DEF.
VIEWS_A0_DB ?= $(RESULTS)/6_final.odb
VIEWS_A0_DEF ?= $(FINAL)/$(DESIGN).def
VIEWS_A0_GDS ?= $(FINAL)/$(DESIGN).gds
VIEWS_A0_SDC_func ?= $(SDC)
VIEWS_A0_SDC_shift ?= $(SHIFT_SDC)
VIEWS_A0_SDC_shift_model ?= constraints/$(DESIGN)_shift_model.sdc

VIEWS_B0_BUILD ?= build/$(DESIGN)_b0
VIEWS_B0_DB ?= $(VIEWS_B0_BUILD)/results/asap7/$(DESIGN)/base/6_final.odb
VIEWS_B0_DEF ?= $(VIEWS_B0_BUILD)/final/$(DESIGN).def
VIEWS_B0_GDS ?= $(VIEWS_B0_BUILD)/final/$(DESIGN).gds
VIEWS_B0_SDC_func ?= constraints/$(DESIGN)_b0_func.sdc
VIEWS_B0_SDC_shift ?= constraints/$(DESIGN)_b0_shift.sdc
VIEWS_B0_SDC_shift_model ?= constraints/$(DESIGN)_b0_shift_model.sdc

VIEWS_C0_BUILD ?= build/$(DESIGN)_c0
VIEWS_C0_DB ?= $(VIEWS_C0_BUILD)/results/asap7/$(DESIGN)/base/6_final.odb
VIEWS_C0_DEF ?= $(VIEWS_C0_BUILD)/final/$(DESIGN).def
VIEWS_C0_GDS ?= $(VIEWS_C0_BUILD)/final/$(DESIGN).gds
VIEWS_C0_SDC_func ?= constraints/$(DESIGN)_c0_func.sdc
VIEWS_C0_SDC_shift ?= constraints/$(DESIGN)_c0_shift.sdc
VIEWS_C0_SDC_shift_model ?= constraints/$(DESIGN)_c0_shift_model.sdc

# Liberty of one corner: every Vt flavour, then the SRAMs' typical view
views_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib

# corner names in files (ss) and in the kit (SS)
views_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
views_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# One laypnr session: the script, its log, then the environment. Each rule
# has the script write under a .new name and moves the file into place
# afterwards, so that a failed session leaves no view that make would trust.
define views_session
	mkdir -p $(dir $(2))
	env $(3) $(LAYPNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 \
	  || (tail -20 $(2); exit 1)
	! grep -m 5 -E "^\[ERROR" $(2)
endef

# The timing models read the SDC without its set_driving_cell lines.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc tools/views.mk
	mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

# views of one revision, from its folder name and variable prefix
define views_revision
VIEWS_$(2)_DIR = $(VIEWS)/$(1)
VIEWS_$(2)_LOGS = $(VIEWS)/logs/$(1)
VIEWS_$(2)_LAYOUT_FILES = $$(VIEWS_$(2)_DB) $$(VIEWS_$(2)_DEF) $$(VIEWS_$(2)_GDS)
VIEWS_$(2)_SPEF = $$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_$(2)_DIR)/$(DESIGN)_$$(call views_lower,$$(corner)).spef)
VIEWS_$(2)_MODELS_func = $$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_$(2)_DIR)/$(DESIGN)_$$(call views_lower,$$(corner)).lib)
VIEWS_$(2)_MODELS_shift = $$(foreach corner,$(VIEWS_CORNERS),$$(VIEWS_$(2)_DIR)/$(DESIGN)_shift_$$(call views_lower,$$(corner)).lib)
VIEWS_$(2)_COMPARE = $$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/compare/$(1)/shift_$$(call views_lower,$$(corner)).txt)

$$(VIEWS_$(2)_DB): $$(VIEWS_$(2)_DEF) ;

views-$(1): $$(VIEWS_$(2)_DIR)/$(DESIGN).gds $$(VIEWS_$(2)_DIR)/$(DESIGN).lef $$(VIEWS_$(2)_DIR)/$(DESIGN).v \
  $$(VIEWS_$(2)_SPEF) $$(VIEWS_$(2)_MODELS_func) $$(VIEWS_$(2)_MODELS_shift) \
  $$(foreach mode,$(VIEWS_MODES),$$(VIEWS_$(2)_DIR)/$(DESIGN)_$$(mode).sdc)

$$(VIEWS_$(2)_DIR)/$(DESIGN).gds: $$(VIEWS_$(2)_LAYOUT_FILES)
	mkdir -p $$(@D)
	cp $$(VIEWS_$(2)_GDS) $$@

$$(VIEWS_$(2)_DIR)/$(DESIGN).lef: $$(VIEWS_$(2)_LAYOUT_FILES) flow/views_lef.tcl
	$$(call views_session,flow/views_lef.tcl,$$(VIEWS_$(2)_LOGS)/lef.log,VIEWS_DB=$$(VIEWS_$(2)_DB) VIEWS_OUT=$$@.new)
	mv $$@.new $$@

$$(VIEWS_$(2)_DIR)/$(DESIGN).v: $$(VIEWS_$(2)_LAYOUT_FILES) flow/views_netlist.tcl
	$$(call views_session,flow/views_netlist.tcl,$$(VIEWS_$(2)_LOGS)/netlist.log,VIEWS_DB=$$(VIEWS_$(2)_DB) VIEWS_OUT=$$@.new)
	mv $$@.new $$@

$$(VIEWS_$(2)_SPEF) &: $$(VIEWS_$(2)_LAYOUT_FILES) flow/views_spef.tcl
	$$(call views_session,flow/views_spef.tcl,$$(VIEWS_$(2)_LOGS)/spef.log,VIEWS_DB=$$(VIEWS_$(2)_DB) \
	  VIEWS_RULES=$(VIEWS_RULES) VIEWS_OUT="$$(addsuffix .new,$$(VIEWS_$(2)_SPEF))")
	for file in $$(VIEWS_$(2)_SPEF); do mv $$$$file.new $$$$file; done

# Each corner's model is written in a session of its own. With the slow
# corner loaded beside it, the fast model took the slow minimum period.
# The rules are static, because pfb_%.lib would also match the shift models.
$$(VIEWS_$(2)_MODELS_func): $$(VIEWS_$(2)_DIR)/$(DESIGN)_%.lib: $$(VIEWS_$(2)_DIR)/$(DESIGN)_%.spef \
  $$(VIEWS_$(2)_LAYOUT_FILES) flow/views_timing.tcl tools/views.mk \
  $$(addprefix $(VIEWS)/sdc/,$$(notdir $$(wildcard constraints/*.sdc)))
	$$(call views_session,flow/views_timing.tcl,$$(VIEWS_$(2)_LOGS)/timing_$$*.log,VIEWS_DB=$$(VIEWS_$(2)_DB) \
	  VIEWS_SPEF=$$< VIEWS_SDC=$(VIEWS)/sdc/$$(notdir $$(VIEWS_$(2)_SDC_func)) \
	  VIEWS_LIBERTY="$$(call views_liberty,$$(call views_upper,$$*))" VIEWS_LIBRARY=$(DESIGN)_$$* VIEWS_OUT=$$@.new)
	mv $$@.new $$@

# The shift models and their comparison read the model SDC, which leaves
# scan_en free. The SDC view for the top stays the shift SDC itself.
$$(VIEWS_$(2)_MODELS_shift): $$(VIEWS_$(2)_DIR)/$(DESIGN)_shift_%.lib: $$(VIEWS_$(2)_DIR)/$(DESIGN)_%.spef \
  $$(VIEWS_$(2)_LAYOUT_FILES) flow/views_timing.tcl tools/views.mk \
  $$(addprefix $(VIEWS)/sdc/,$$(notdir $$(wildcard constraints/*.sdc)))
	$$(call views_session,flow/views_timing.tcl,$$(VIEWS_$(2)_LOGS)/timing_shift_$$*.log,VIEWS_DB=$$(VIEWS_$(2)_DB) \
	  VIEWS_SPEF=$$< VIEWS_SDC=$(VIEWS)/sdc/$$(notdir $$(VIEWS_$(2)_SDC_shift_model)) \
	  VIEWS_LIBERTY="$$(call views_liberty,$$(call views_upper,$$*))" VIEWS_LIBRARY=$(DESIGN)_shift_$$* VIEWS_OUT=$$@.new)
	mv $$@.new $$@

# Scan arcs of each shift model against the block timed with the same SDC
views-compare-$(1): $$(VIEWS_$(2)_COMPARE)

$$(VIEWS_$(2)_COMPARE): $(VIEWS)/compare/$(1)/shift_%.txt: $$(VIEWS_$(2)_DIR)/$(DESIGN)_shift_%.lib \
  $$(VIEWS_$(2)_DIR)/$(DESIGN)_%.spef flow/views_compare.tcl
	mkdir -p $$(@D)
	$$(call views_session,flow/views_compare.tcl,$$(VIEWS_$(2)_LOGS)/compare_shift_$$*.log,VIEWS_DB=$$(VIEWS_$(2)_DB) \
	  VIEWS_SPEF=$$(word 2,$$^) VIEWS_SDC=$(VIEWS)/sdc/$$(notdir $$(VIEWS_$(2)_SDC_shift_model)) \
	  VIEWS_LIBERTY="$$(call views_liberty,$$(call views_upper,$$*))" VIEWS_MODEL=$$< VIEWS_OUT=$$@.new)
	mv $$@.new $$@

$$(VIEWS_$(2)_DIR)/$(DESIGN)_%.sdc: $$(firstword $$(VIEWS_$(2)_SPEF)) $$(VIEWS_$(2)_LAYOUT_FILES) \
  flow/views_sdc.tcl tools/views.mk $$(wildcard constraints/*.sdc)
	$$(call views_session,flow/views_sdc.tcl,$$(VIEWS_$(2)_LOGS)/sdc_$$*.log,VIEWS_DB=$$(VIEWS_$(2)_DB) \
	  VIEWS_SPEF=$$< VIEWS_SDC=$$(VIEWS_$(2)_SDC_$$*) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $$(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$$(corner)="$$(call views_liberty,$$(corner))") VIEWS_OUT=$$@.new)
	mv $$@.new $$@
endef

$(eval $(call views_revision,a0,A0))
$(eval $(call views_revision,b0,B0))
# C0's own sub-make reads this file too, where its results are the flow's own.
ifneq ($(BUILD),$(VIEWS_C0_BUILD))
$(eval $(call views_revision,c0,C0))
endif

.PHONY: views views-a0 views-b0 views-c0 views-compare views-compare-a0 views-compare-b0 views-compare-c0 \
  views-rtl views-rtl-c0 views-equiv views-equiv-c0
views: views-a0 views-b0 views-c0 views-compare views-rtl views-equiv
views-compare: views-compare-a0 views-compare-b0 views-compare-c0
views-rtl: views-rtl-c0
views-equiv: views-equiv-c0

# The patched RTL for the chip team's simulations, and beside each netlist
# the run that proved the two equal: eqcheck for A0, and for B0, on which
# eqcheck gives no answer since its reset ECO, the sign-off command's rtl
# check of the last make signoff
views-rtl: $(RTL_ECO)
	rm -rf $(VIEWS)/rtl
	mkdir -p $(VIEWS)/rtl
	cp $(RTL_ECO) $(VIEWS)/rtl/

views-equiv: equiv
	mkdir -p $(VIEWS)/a0 $(VIEWS)/b0
	{ cat $(realpath $(BUILD))/equiv/netlist.txt; grep -E "Verdict" $(realpath $(BUILD))/equiv/equiv.log; } > $(VIEWS)/a0/equiv.txt
	grep -q "Verdict: EQUIVALENT" $(VIEWS)/a0/equiv.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); check = report["checks"]["rtl"]; \
	  print("sign-off", report["name"], "rtl", check["status"]); [print(item["text"]) for item in check["items"]]; \
	  sys.exit(check["status"] != "pass")' build/signoff/$(DESIGN)_b0/report.json > $(VIEWS)/b0/equiv.txt

# C0's layout, RTL and eqcheck run
# Only the c0 sub-make writes C0's layout, so views of C0's own build folder
# call it first. The recipe that does nothing makes make look at the files
# again afterwards, so the views are written again only when the layout changed.
# Views of another folder take its layout as it is, and take the eqcheck run
# found there, which must then name that folder's netlist and be newer than it.
VIEWS_C0_EQUIV ?= $(VIEWS_C0_BUILD)/equiv
VIEWS_C0_NETLIST = $(VIEWS_C0_BUILD)/results/asap7/$(DESIGN)/base/6_final.v

# C0's own sub-make builds these files itself, so there the rule is left out.
ifeq ($(VIEWS_C0_BUILD),build/$(DESIGN)_c0)
ifneq ($(BUILD),$(VIEWS_C0_BUILD))
$(VIEWS_C0_DEF) $(VIEWS_C0_GDS): c0
	@true

views-equiv-c0: equiv-c0
endif
endif

views-rtl-c0: $(RTL_C0)
	rm -rf $(VIEWS)/c0/rtl
	mkdir -p $(VIEWS)/c0/rtl
	cp $(RTL_C0) $(VIEWS)/c0/rtl/

views-equiv-c0:
	mkdir -p $(VIEWS)/c0
	rm -f $(VIEWS)/c0/equiv.txt
	@test -f $(VIEWS_C0_EQUIV)/equiv.log || (echo "views: no eqcheck run in $(VIEWS_C0_EQUIV)"; exit 1)
	@grep -qxF "netlist $(VIEWS_C0_NETLIST)" $(VIEWS_C0_EQUIV)/netlist.txt \
	  || (echo "views: the run in $(VIEWS_C0_EQUIV) is not of $(VIEWS_C0_NETLIST)"; exit 1)
	@test $(VIEWS_C0_EQUIV)/equiv.log -nt $(VIEWS_C0_NETLIST) \
	  || (echo "views: the run in $(VIEWS_C0_EQUIV) is older than $(VIEWS_C0_NETLIST)"; exit 1)
	{ cat $(VIEWS_C0_EQUIV)/netlist.txt; grep -E "Verdict" $(VIEWS_C0_EQUIV)/equiv.log; } > $(VIEWS)/c0/equiv.txt.new
	grep -q "Verdict: EQUIVALENT" $(VIEWS)/c0/equiv.txt.new
	mv $(VIEWS)/c0/equiv.txt.new $(VIEWS)/c0/equiv.txt
