# CONTINUOUS INTEGRATION
# The test command of the README. Sign-off runs each get their own folder, since a run empties it.
CI_OUT := $(BUILD)/ci
CI_FUNCTION_CORES ?= 6

.PHONY: ci ci-tests ci-function ci-layout ci-equivalence ci-early ci-base-bench

# The function checks and the partition's layout run side by side, each on part of the cores.
ci: check-longlife ci-tests
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-layout: ci-flow ci-equivalence ci-early ci-base-bench

ci-tests:
	SIM_BENCH=$(SIM_BENCH) THREADS=$(THREADS) $(PYTHON) -m pytest -q -p no:cacheprovider tests

# The function checks run on release 1.3, the release 1.1 RTL with the ECOs' patches. The release 1.1 RTL
# keeps its own bench run.
ci-function: $(ECO_SRC)/applied
	signoff run signoff/trf_part_eco.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/trf_part_eco-function
	signoff run signoff/trf_top_ring.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/trf_top_ring-function

ci-base-bench:
	signoff run signoff/trf_part.toml -j 2 --only lock,design,bench --out $(CI_OUT)/trf_part-bench
	signoff run signoff/trf_top.toml -j 2 --only lock,design,bench --out $(CI_OUT)/trf_top-bench

# The last netlist of the CI flow (global placement, scan flops in) against the RTL.
ci-equivalence: $(PART)/3_1_place.odb
	$(EQUIV_RUN) trf_part $(PART)/3_1_place.v $(CI_OUT)/equivalence "$(SLOW_CELLS) $(SLOW_MEMORIES)" "$(RTL_FILES)"

ci-early: $(PART)/3_1_place.odb $(PART)/views/trf_part.lef $(TOP)/synth/trf_top.v
	signoff run signoff/trf_part.toml --early $(PART)/3_1_place.def --out $(CI_OUT)/trf_part-early
	signoff run signoff/trf_top.toml --early $(TOP)/synth/trf_top.v --out $(CI_OUT)/trf_top-early
