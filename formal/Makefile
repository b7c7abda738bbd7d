# Proofs that a mutant which no port shows changes no output of its module.
# Each proof reads the RTL and a mutated copy, and must pass; its probe, a
# mutant that the ports do show, must fail. Then a property proof of the
# tile merge with the credit count (merge_credit), whose probes run it on
# mutants of the merge, and must fail.

SHELL := /bin/bash
ROOT := $(abspath ..)
OUT ?= $(ROOT)/build/formal
PROOFS := credit_full read_pin write_gate eject_load push_data
PROOF_SECONDS ?= 1800

MERGE_PROBES := merge_credit_probe merge_credit_m110

.PHONY: all proofs probes properties $(PROOFS) $(PROOFS:%=%_probe) merge_credit $(MERGE_PROBES) clean
all: proofs probes properties
proofs: $(PROOFS)
probes: $(PROOFS:%=%_probe)
properties: merge_credit $(MERGE_PROBES)

# prove NAME, MUTANT, EXPECTED, DEPTH: sby's status word. A probe runs deeper,
# so that its base case reaches a write and a later read. SOLVER replaces the
# solver that the sby file names.
define prove
	rm -rf $(OUT)/$(2)
	mkdir -p $(OUT)/$(2)
	python3 mutate.py $(2) $(OUT)/$(2)/mutant.sv
	sed -e 's#^mutant.sv$$#mutant.sv $(OUT)/$(2)/mutant.sv#' \
	    -e 's#^\.\./#$(ROOT)/#' \
	    -e 's#^\([a-z_]*\.sv\)$$#$(CURDIR)/\1#' \
	    -e '$(if $(4),s#^depth .*#depth $(4)#)' \
	    -e '$(if $(SOLVER),s#^smtbmc .*#smtbmc $(SOLVER)#)' $(1).sby > $(OUT)/$(2)/run.sby
	$(call run_sby,$(2),$(3))
endef

# run_sby RUN, EXPECTED: sby in $(OUT)/RUN, its status word against the
# expected one, with the engine and the wall time
define run_sby
	cd $(OUT)/$(1) && SECONDS=0 && timeout $(PROOF_SECONDS) sby -f run.sby > sby.log 2>&1; \
	  status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log); \
	  engine=$$(sed -n '/^\[engines\]/{n;p}' run.sby); \
	  echo "$(1): $${status:-no verdict}, expected $(2) ($$engine, $$SECONDS s)"; \
	  [ "$$status" = "$(2)" ]
endef

$(PROOFS):
	$(call prove,$@,$@,PASS)

$(PROOFS:%=%_probe):
	$(call prove,$(@:%_probe=%),$@,FAIL,10)

# property NAME, RUN, EXPECTED, MUTANT: sby's status word for the property
# proof NAME, in $(OUT)/RUN. A MUTANT from mutants.json takes the place of
# its module's RTL under the module's own name.
mutant_source = $(shell python3 -c "import json; print(json.load(open('mutants.json'))['$(1)']['source'])")
define property
	rm -rf $(OUT)/$(2)
	mkdir -p $(OUT)/$(2)
	$(if $(4),python3 mutate.py $(4) $(OUT)/$(2)/mutant/$(notdir $(call mutant_source,$(4))) \
	  && sed -i 's/^module \([a-z_0-9]*\)_mutant\b/module \1/' $(OUT)/$(2)/mutant/*.sv)
	sed -e '$(if $(4),s#^\.\./$(call mutant_source,$(4))$$#$(OUT)/$(2)/mutant/$(notdir $(call mutant_source,$(4)))#)' \
	    -e 's#^\.\./#$(ROOT)/#' \
	    -e 's#^\([a-z_]*\.sv\)$$#$(CURDIR)/\1#' $(1).sby > $(OUT)/$(2)/run.sby
	$(if $(4),grep -qx '$(OUT)/$(2)/mutant/$(notdir $(call mutant_source,$(4)))' $(OUT)/$(2)/run.sby \
	  || { echo "$(2): the mutant is not in run.sby"; exit 1; })
	$(call run_sby,$(2),$(3))
endef

merge_credit:
	$(call property,merge_credit,merge_credit,PASS)

# Each probe is a mutant of the merge that must fail the proof: the re-pick's
# carry into the output register taken out (the merge before its mend), and
# the sign-off command's surviving mutant 110 (the younger flit's re-pick
# fires while the older flit waits unpicked). The proof says nothing of
# progress, so its other surviving mutant 101 (that re-pick never fires)
# passes it; the tile-drop runs catch that one.
$(MERGE_PROBES):
	$(call property,merge_credit,$@,FAIL,$@)

clean:
	rm -rf $(OUT)
