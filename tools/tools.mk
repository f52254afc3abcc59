SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit
EQUIV_RUN = tools/eqcheck/run.sh
SIM_RUN = poppy sim

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
SIM_BENCH = tools/sim/bench.sh
