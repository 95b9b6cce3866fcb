ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

BUILD ?= build
THREADS ?= 8
MACRO ?= rebinner
# the derivative's top is read only for its own macro
RTL_FILES ?= $(sort $(filter-out $(if $(filter rebinner3,$(MACRO)),,rtl/rebinner3.v),$(wildcard rtl/*.v)))
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

empty :=
space := $(empty) $(empty)
comma := ,

# tools
SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
PNR_VARIABLES = OPENROAD_EXE=$(shell command -v $(PNR))
PNR_RUN = $(PNR) -exit -threads $(THREADS)

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the inputs' content or the settings change,
# so that a stage depending on FILE is redone by content, not by date.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# synthesis
.PHONY: synth
synth: $(SYNTH_DIR)/$(MACRO).v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(RTL_FILES))

$(SYNTH_DIR)/$(MACRO).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) "$(RTL_FILES)" $(MACRO) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^registers|^area|^worst' $(SYNTH_DIR)/synth.log

# equivalence of a netlist with the RTL, scan shift held off and the scan outputs left out
EQUIV_NETLIST_synth = $(SYNTH_DIR)/$(MACRO).v

.PHONY: equiv-%
.PRECIOUS: $(EQUIV_DIR)/%/pass $(EQUIV_DIR)/%/inputs.sha
equiv-%: $(EQUIV_DIR)/%/pass ;

$(EQUIV_DIR)/%/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(EQUIV_NETLIST_$*) tools/eqcheck.yaml,$(RTL_FILES))

$(EQUIV_DIR)/%/pass: $(EQUIV_DIR)/%/inputs.sha
	rm -rf $(@D)/in $(@D)/job.yaml $@
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(MACRO) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1
	perl -0777 -pe 's/^(module\s+$(MACRO)\s*\()([^;]*?)(\)\s*;)/$$1 . join(", ", grep { $$_ ne "scan_out" } map { s!^\s+|\s+$$!!gr } split(m!,!, $$2)) . $$3/me; s/^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
		$(EQUIV_NETLIST_$*) > $(@D)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	# Where the reference holds x, any value of the netlist passes there.
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt; then golden=dont_care; else golden=free; fi; \
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' -e 's|@TOP@|$(MACRO)|' \
		-e "s|@GOLDEN_X@|$$golden|" tools/eqcheck.yaml > $(@D)/job.yaml
	cd $(realpath $(@D)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	touch $@

endif
