# Hand-off views of the final layout, with flow/views.tcl run by the place and route program

VIEWS_DIR ?= $(LEVEL_BUILD)/views
VIEWS_WORK ?= $(LEVEL_BUILD)/views_work
# A copy of the final files can stand in for the flow's, which another run may be rewriting
VIEWS_FROM ?= $(or $(FLOW_WORK),$(LEVEL_BUILD)/flow)
VIEWS_CHECKED ?= $(VIEWS_DIR)
VIEWS_REPORT ?= $(VIEWS_WORK)/report
CHECK_PYTHON ?= python3
VIEWS_RULES := $(PLATFORM_VIEWS)/rcx_patterns.rules
# Timing models of the level's speed grades (VIEWS_GRADES in its outline description): the 140 MHz grade keeps
# release 1.4's names, the 175 MHz grade's have _175
ifeq ($(strip $(VIEWS_GRADES)),)
$(error $(LEVEL_FILE) gives no VIEWS_GRADES)
endif
VIEWS_GRADE_SDC_140 := func
VIEWS_GRADE_SDC_175 := func_175
VIEWS_GRADE_NAME_140 :=
VIEWS_GRADE_NAME_175 := _175
# Constraints of each grade's functional mode, and of shift
VIEWS_MODES := $(foreach grade,$(VIEWS_GRADES),$(VIEWS_GRADE_SDC_$(grade))) shift
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C := $(KIT_LIBS_SLOW)
VIEWS_LIBS_typ_1p20V_25C := $(KIT_LIBS_TYP)
VIEWS_LIBS_fast_1p32V_m40C := $(KIT_LIBS_FAST)

# Sign-off reads its one extraction at each corner with the capacitance unit scaled (1.12 pF for max RC, 0.88 for
# min RC) and resistance as extracted. The corner SPEFs are made the same way, because laypnr has no adjust_rc.
VIEWS_CAP_slow_1p08V_125C := 1.12
VIEWS_CAP_typ_1p20V_25C := 1
VIEWS_CAP_fast_1p32V_m40C := 0.88

VIEWS_FINAL := $(VIEWS_FROM)/final.def $(VIEWS_FROM)/final.odb
VIEWS_SDC_INPUTS := constraints/kasungu_ate.sdc /opt/signoff/sdc.tcl
VIEWS_MODEL_SDC := $(VIEWS_WORK)/sdc/func.sdc $(VIEWS_WORK)/sdc/func_175.sdc $(VIEWS_WORK)/sdc/kasungu_ate.sdc
VIEWS_MODELS := $(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),kasungu_ate$(VIEWS_GRADE_NAME_$(grade))_$(corner).lib))
VIEWS := $(addprefix $(VIEWS_DIR)/kasungu_ate,.gds .lef .v $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) $(addprefix $(VIEWS_DIR)/,$(VIEWS_MODELS))

.PHONY: views views-check views-report

views: $(VIEWS)
	@$(MAKE) --no-print-directory views-check VIEWS_CHECKED=$(VIEWS_DIR)

# laypnr session: $(call run_views,JOB,LOG,SETTINGS)
define run_views
VIEWS_JOB=$(1) VIEWS_ODB=$(VIEWS_FROM)/final.odb VIEWS_OUT=$(VIEWS_WORK) $(3) \
  $(PNR_EXE) -threads $(THREADS) -exit -no_splash flow/views.tcl > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# The flow writes the database, GDS and netlist together with the final DEF
$(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.gds $(VIEWS_FROM)/final.v: $(VIEWS_FROM)/final.def ;

# GDS and netlist
$(VIEWS_WORK)/gds.sha256: $(VIEWS_FROM)/final.gds $(VIEWS_FINAL) tools/views.mk FORCE
	$(call write_stamp,)

$(VIEWS_DIR)/kasungu_ate.gds: $(VIEWS_WORK)/gds.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/final.gds $@

$(VIEWS_WORK)/netlist.sha256: $(VIEWS_FROM)/final.v $(VIEWS_FINAL) tools/views.mk FORCE
	$(call write_stamp,)

$(VIEWS_DIR)/kasungu_ate.v: $(VIEWS_WORK)/netlist.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/final.v $@

# Abstract and extraction
$(VIEWS_WORK)/layout.sha256: $(VIEWS_FINAL) $(VIEWS_RULES) flow/views.tcl tools/views.mk FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(VIEWS_DIR)/kasungu_ate.lef $(VIEWS_WORK)/nominal.spef &: $(VIEWS_WORK)/layout.sha256
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_WORK)/kasungu_ate.lef $(VIEWS_WORK)/nominal.spef
	$(call run_views,layout,$(VIEWS_WORK)/layout.log,VIEWS_LIBS= VIEWS_RULES=$(VIEWS_RULES))
	cp $(VIEWS_WORK)/kasungu_ate.lef $(VIEWS_DIR)/kasungu_ate.lef

$(VIEWS_DIR)/kasungu_ate_%.spef: $(VIEWS_WORK)/nominal.spef
	@mkdir -p $(@D)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(VIEWS_CAP_$*) PF' $@ || { echo "$@: no capacitance unit to scale"; rm -f $@; exit 1; }

# Constraints of each mode, written out at the slow corner
define views_constraints
$(VIEWS_WORK)/sdc_$(1).sha256: $(VIEWS_FINAL) $(VIEWS_DIR)/kasungu_ate_slow_1p08V_125C.spef constraints/$(1).sdc \
  $(VIEWS_SDC_INPUTS) $(KIT_LIBS_SLOW) flow/views.tcl tools/views.mk FORCE
	$$(call write_stamp,'$$(PNR_VERSION)')

$(VIEWS_DIR)/kasungu_ate_$(1).sdc: $(VIEWS_WORK)/sdc_$(1).sha256
	$$(call run_views,sdc,$(VIEWS_WORK)/sdc_$(1).log,VIEWS_MODE=$(1) VIEWS_LIBS="$(KIT_LIBS_SLOW)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/kasungu_ate_slow_1p08V_125C.spef VIEWS_SDC=constraints/$(1).sdc)
	cp $(VIEWS_WORK)/kasungu_ate_$(1).sdc $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# Constraints for the timing models
# The driving cell is a slow-corner buffer, which write_timing_model would count into every arc at each corner.
$(VIEWS_MODEL_SDC) &: constraints/func.sdc constraints/func_175.sdc $(VIEWS_SDC_INPUTS)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/kasungu_ate.sdc > $(VIEWS_WORK)/sdc/kasungu_ate.sdc
	cp constraints/func.sdc $(VIEWS_WORK)/sdc/func.sdc
	cp constraints/func_175.sdc $(VIEWS_WORK)/sdc/func_175.sdc

# Timing models of the functional mode, one session a grade and corner: $(call views_model,GRADE,CORNER)
define views_model
$(VIEWS_WORK)/model$(VIEWS_GRADE_NAME_$(1))_$(2).sha256: $(VIEWS_FINAL) $(VIEWS_DIR)/kasungu_ate_$(2).spef \
  $(VIEWS_MODEL_SDC) /opt/signoff/sdc.tcl $(VIEWS_LIBS_$(2)) flow/views.tcl tools/views.mk FORCE
	$$(call write_stamp,'$$(PNR_VERSION)')

$(VIEWS_DIR)/kasungu_ate$(VIEWS_GRADE_NAME_$(1))_$(2).lib: $(VIEWS_WORK)/model$(VIEWS_GRADE_NAME_$(1))_$(2).sha256
	$$(call run_views,model,$(VIEWS_WORK)/model$(VIEWS_GRADE_NAME_$(1))_$(2).log,VIEWS_CORNER=$(2) \
	  VIEWS_MODEL=kasungu_ate$(VIEWS_GRADE_NAME_$(1))_$(2) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
	  VIEWS_SPEF=$(VIEWS_DIR)/kasungu_ate_$(2).spef VIEWS_SDC=$(VIEWS_WORK)/sdc/$(VIEWS_GRADE_SDC_$(1)).sdc)
	cp $(VIEWS_WORK)/kasungu_ate$(VIEWS_GRADE_NAME_$(1))_$(2).lib $$@
endef
$(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(grade),$(corner)))))

# Pins, port slack and clock insertion of the views, one session a grade and corner, redone on every call
VIEWS_REPORTS := $(foreach grade,$(VIEWS_GRADES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORT)/$(grade)/$(corner).txt))

views-report: $(VIEWS_REPORTS)

define views_report
$(VIEWS_REPORT)/$(1)/%.txt: $(VIEWS_DIR)/kasungu_ate_%.spef FORCE
	@mkdir -p $$(@D)
	$$(call run_views,report,$(VIEWS_REPORT)/$(1)/$$*.log,VIEWS_CORNER=$$* VIEWS_LIBS="$$(VIEWS_LIBS_$$*)" \
	  VIEWS_SPEF=$$< VIEWS_SDC=constraints/$(VIEWS_GRADE_SDC_$(1)).sdc VIEWS_REPORT=$(VIEWS_REPORT)/$(1))
	@cat $$@
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_report,$(grade))))

# Agreement of the views
# A set of views under the checks folder that is not there yet starts as a copy of the built one, with links to the
# large files, so that a check of one changed file needs no full copy.
views-check: $(filter $(CHECKS_DIR)/%,$(VIEWS_CHECKED)) $(PIN_PLAN_CSV)
	@$(CHECK_PYTHON) scripts/check_views.py --netlist $(VIEWS_CHECKED)/kasungu_ate.v \
	  --lef $(VIEWS_CHECKED)/kasungu_ate.lef --def $(VIEWS_FROM)/final.def --pin-plan $(PIN_PLAN_CSV) \
	  $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(VIEWS_CHECKED)/kasungu_ate_$(mode).sdc) \
	  $(foreach model,$(VIEWS_MODELS),--liberty $(VIEWS_CHECKED)/$(model)) \
	  $(foreach corner,$(VIEWS_CORNERS),--spef $(VIEWS_CHECKED)/kasungu_ate_$(corner).spef)

ifneq ($(filter $(CHECKS_DIR)/%,$(VIEWS_CHECKED)),)
$(VIEWS_CHECKED):
	@mkdir -p $@
	cp $(addprefix $(VIEWS_DIR)/kasungu_ate,.lef $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
	  $(addprefix $(VIEWS_DIR)/,$(VIEWS_MODELS)) $@/
	for view in kasungu_ate.v $(foreach corner,$(VIEWS_CORNERS),kasungu_ate_$(corner).spef); do \
	  ln -sfn "$$(realpath -m --relative-to=$@ $(VIEWS_DIR)/$$view)" $@/$$view; done
endif

FLOW_CLEAN += $(VIEWS_DIR) $(VIEWS_WORK)
