# Proofs that a mutant which no port shows changes no output of its module.
# Each proof reads the RTL and a mutated copy, and must pass; its probe, a
# mutant that the ports do show, must fail.

SHELL := /bin/bash
ROOT := $(abspath ..)
OUT ?= $(ROOT)/build/formal
PROOFS := credit_full read_pin write_gate eject_load push_data
PROOF_SECONDS ?= 1800

.PHONY: all proofs probes $(PROOFS) $(PROOFS:%=%_probe) clean
all: proofs probes
proofs: $(PROOFS)
probes: $(PROOFS:%=%_probe)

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
	cd $(OUT)/$(2) && SECONDS=0 && timeout $(PROOF_SECONDS) sby -f run.sby > sby.log 2>&1; \
	  status=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log); \
	  solver=$$(sed -n 's/^smtbmc //p' run.sby); \
	  echo "$(2): $${status:-no verdict}, expected $(3) ($$solver, $$SECONDS s)"; \
	  [ "$$status" = "$(3)" ]
endef

$(PROOFS):
	$(call prove,$@,$@,PASS)

$(PROOFS:%=%_probe):
	$(call prove,$(@:%_probe=%),$@,FAIL,10)

clean:
	rm -rf $(OUT)
