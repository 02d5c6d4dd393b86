# Mutant proofs: gatesyn and eqcheck compare a patched copy of the RTL with the original, from reset

# Four threads, whatever the layout stages use
MUTANT_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
MUTANTS_BUILD ?= build/mutants
MUTANT_TIMEOUT_S ?= 1800

MUTANT_LIBS = $(foreach part,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part)) \
  $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MUTANT_PROVE = MUTANT_THREADS=$(MUTANT_THREADS) python3 scripts/mutants/prove_mutants.py \
  --prove tools/mutant_prove.sh --libs "$(MUTANT_LIBS)" --timeout-s $(MUTANT_TIMEOUT_S)

MUTANT_PATCHES = $(notdir $(basename $(wildcard tests/cases/mutants/*.patch)))
MUTANT_SURVIVORS ?= $(filter-out selftest_%,$(MUTANT_PATCHES))
MUTANT_SELFTESTS = $(filter selftest_%,$(MUTANT_PATCHES))

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	$(MUTANT_PROVE) --out $(MUTANTS_BUILD)/proofs $(MUTANT_SURVIVORS)

# Each self-test patch changes a port, so the checker must find the difference.
mutant-proofs-selftest:
	$(MUTANT_PROVE) --out $(MUTANTS_BUILD)/selftest --expect-difference $(MUTANT_SELFTESTS)
