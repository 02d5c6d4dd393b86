# Segment-load and unit-gate check: Poppy runs the main bench on the RTL with tb/loads bound into every group
# and into the four units with a gate of their own

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
LOADS_BUILD ?= build/loads
LOADS_TIMEOUT_S ?= 600

LOADS_SIMULATE = tools/loads_sim.sh
LOADS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOADS_RUN = LOADS_THREADS=$(NUM_CORES) python3 scripts/loads/run_loads.py --simulate "$(LOADS_SIMULATE)" \
  --cell-models $(LOADS_CELLS) --models $(wildcard models/*.sv) --timeout-s $(LOADS_TIMEOUT_S)

.PHONY: loads loads-selftest

loads:
	$(LOADS_RUN) --out $(LOADS_BUILD)/rtl

# Runs on two faulty copies of ncm_group.sv. With segment_busy stuck at 1 every run must end with
# the bench passing and the hold check failing in group 1. With segment clocks that stop without
# waiting for the markers in flight, every run with a narrow pass after a wide one must end with
# the marker check failing, whatever the bench says. With the band enable held at 1 the bench must
# pass and only the band check fail. With valid_5 left out of the energy pipeline gate's enable, the
# runs whose last lane of a pass can hold the beam's peak must end with the gate check failing in the
# energy unit alone, whatever the bench says. With the capture's sample gate closed in reset, a run must
# end with the bench passing and the gate check failing in the capture unit alone.
loads-selftest:
	python3 scripts/loads/mutate_group.py --mutation busy --out $(LOADS_BUILD)/selftest/ncm_group.sv
	$(LOADS_RUN) --replace rtl/ncm_group.sv=$(LOADS_BUILD)/selftest/ncm_group.sv --out $(LOADS_BUILD)/selftest \
	  --tests partial workload --expect-hold-failure 1
	python3 scripts/loads/mutate_group.py --mutation band --out $(LOADS_BUILD)/selftest_band/ncm_group.sv
	$(LOADS_RUN) --replace rtl/ncm_group.sv=$(LOADS_BUILD)/selftest_band/ncm_group.sv --out $(LOADS_BUILD)/selftest_band \
	  --tests partial --expect-band-failure
	python3 scripts/loads/mutate_group.py --mutation reload --out $(LOADS_BUILD)/selftest_reload/ncm_group.sv
	$(LOADS_RUN) --replace rtl/ncm_group.sv=$(LOADS_BUILD)/selftest_reload/ncm_group.sv \
	  --out $(LOADS_BUILD)/selftest_reload --tests workload alternate --expect-marker-failure
	python3 scripts/loads/mutate_group.py --source rtl/ncm_energy.sv --mutation pipe \
	  --out $(LOADS_BUILD)/selftest_pipe/ncm_energy.sv
	$(LOADS_RUN) --replace rtl/ncm_energy.sv=$(LOADS_BUILD)/selftest_pipe/ncm_energy.sv \
	  --out $(LOADS_BUILD)/selftest_pipe --tests peak_offsets edges --expect-gate-failure energy
	python3 scripts/loads/mutate_group.py --source rtl/ncm_capture.sv --mutation sample \
	  --out $(LOADS_BUILD)/selftest_sample/ncm_capture.sv
	$(LOADS_RUN) --replace rtl/ncm_capture.sv=$(LOADS_BUILD)/selftest_sample/ncm_capture.sv \
	  --out $(LOADS_BUILD)/selftest_sample --tests partial --expect-gate-failure capture
