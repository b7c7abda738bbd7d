# Tool executables and their command lines, for the Makefile and flow/flow.mk

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)

space := $(subst ,, )
comma := ,

# Layout scripts run as: $(PNR_CMD) SCRIPT
PNR_CMD = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)

# The router's own commands, as procs that the back-end stages call, and
# those that only the ECO's layout stage calls
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
ECO_HOOKS := tools/eco_hooks.tcl

# Simulation: $(SIM_CMD) FILES --top TOP, exit 1 on $error or a failed assertion
SIM_CMD = $(SIM_EXE) sim

# Synthesis of level $(1) into $(BUILD)/$(1)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
define synth_command
@echo "synthesis of $(1), log in $(BUILD)/$(1)/synth.log"
@$(SYNTH_EXE) $(SYNTH_SCRIPT) -top $(1) -out $(BUILD)/$(1) -sdc constraints/$(1)_func.sdc \
	-libs "$(SLOW_LIB_FILES)" -box_libs "$(call macro_libs,$(1)) $(BOX_LIBS_$(1))" \
	-lefs "$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))" -wire_rc $(WIRE_RC) \
	-dont_use "$(DONT_USE_CELLS)" -blackbox "$(BLACKBOX_$(1))" -parameters "$(PARAMETERS_$(1))" \
	-threads $(THREADS) -effort $(SYNTH_EFFORT) -rtl "$(RTL_FILES)" > $(BUILD)/$(1)/synth.log 2>&1 \
	|| { grep -E "ERROR|FLOW-04" $(BUILD)/$(1)/synth.log; exit 1; }
@grep -E "FLOW-040|PROOF-001" $(BUILD)/$(1)/synth.log
endef

# Equivalence of netlist $(2) of level $(1) with the RTL, guided by the stages
# folder $(3) if there is one. Outputs listed in $(4) (the stitched scan
# outputs of a layout) leave both designs; $(5) is the folder, by default
# $(BUILD)/$(1)/equiv. The checker refuses inputs in its working folder and
# paths through links, so the job runs in the real folder with its inputs in
# in/.
equiv_dir = $(if $(5),$(5),$(BUILD)/$(1)/equiv)
equiv_libs = $(foreach lib,$(SLOW_LIB_FILES) $(call macro_libs,$(1)),--lib $(lib)) \
	$(foreach lib,$(BOX_LIBS_$(1)),--lib in/$(notdir $(lib)))
equiv_quoted = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIB_FILES) $(call macro_libs,$(1)) $(addprefix in/,$(notdir $(BOX_LIBS_$(1)))),'$(lib)'))
define equiv_command
rm -rf $(call equiv_dir,$(1),,,,$(5))
mkdir -p $(call equiv_dir,$(1),,,,$(5))/in/stages
$(if $(4),python3 scripts/drop_ports.py $(2) $(call equiv_dir,$(1),,,,$(5))/in/netlist.v $(4),cp $(2) $(call equiv_dir,$(1),,,,$(5))/in/netlist.v)
$(if $(3),cp -r $(3)/. $(call equiv_dir,$(1),,,,$(5))/in/stages/)
$(if $(BOX_LIBS_$(1)),cp $(BOX_LIBS_$(1)) $(call equiv_dir,$(1),,,,$(5))/in/)
@sed -e "s|@LIBS@|$(call equiv_quoted,$(1))|" -e "s|@THREADS@|$(THREADS)|" tools/equiv/$(1).yaml > $(call equiv_dir,$(1),,,,$(5))/job.yaml
@echo "equivalence of $(2) with the RTL, in $(call equiv_dir,$(1),,,,$(5))"
@cd -P $(call equiv_dir,$(1),,,,$(5)) && $(SYNTH_EXE) ref --top $(1) $(call equiv_libs,$(1)) \
	$(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) $(if $(PARAMETERS_$(1)),-G $(subst $(space),=,$(PARAMETERS_$(1)))) \
	$(foreach port,$(4),--remove-port $(port)) \
	--ignore-assertions --findings in/reference.findings -o in/reference.v $(abspath $(RTL_FILES)) > ref.log 2>&1 \
	|| { grep ERROR ref.log; exit 1; }
@cd -P $(call equiv_dir,$(1),,,,$(5)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 \
	|| { grep -A3 Verdict eqcheck.out; exit 1; }
@grep Verdict $(call equiv_dir,$(1),,,,$(5))/eqcheck.out
endef
