# OWN CHECKS
# Each prints "CHECK name PASS|FAIL figure target" and fails on a miss or when it cannot run.

CHECKS := $(BUILD)/checks
PART_FINAL := $(PART)/final
TOP_FINAL := $(TOP)/final
SIGNOFF_OUT := $(BUILD)/signoff
FAST_CORNER_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MEMORIES := $(SRAM_DIR)/lib/$(SRAM_64)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_256)_fast_1p32V_m55C.lib
PART_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_64).lef --lef $(SRAM_DIR)/lef/$(SRAM_256).lef
TOP_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_256).lef --lef $(PART_VIEWS)/trf_part.lef
FLAT_CHECKS := check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast
FILLED_FLAT_CHECKS := check-flat-fill-func-slow check-flat-fill-func-fast check-flat-fill-shift-slow \
  check-flat-fill-shift-fast
need_sim = $(if $(SIM_BENCH),,$(error SIM_BENCH is not set; tools/tools.mk names the simulator runner))

.PHONY: own-checks own-checks-fast test-checks check-flat-timing $(FLAT_CHECKS) check-hold check-ir \
  check-trunks check-scan-final check-scan-placed check-xprop check-chains-final check-sram-pins check-longlife \
  check-clock-transition check-liberty

OWN_CHECKS := $(FLAT_CHECKS) check-hold check-ir check-trunks check-scan-final check-xprop \
  check-chains-final check-sram-pins check-clock-transition check-fill-overlap check-fill-capacitance \
  $(FILLED_FLAT_CHECKS) check-clock-transition-fill
FAST_CHECKS := check-scan-placed check-xprop check-sram-pins

# -k runs every check, and the call fails if any of them failed.
own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

own-checks-fast:
	@$(MAKE) --no-print-directory -k $(FAST_CHECKS)

# LONG-LIFE CONSTRAINTS
# The committed transition limits and derates against those that the installed kit gives.
check-longlife:
	@$(LONGLIFE_RUN) --sdc $(LONGLIFE_SDC) --check

# SRAM PINS
# Every input of the 14 macros changes only with a rising clk edge, through core resets too.
check-sram-pins:
	$(need_sim)
	@$(PYTHON) scripts/sram_pins.py --run "$(SIM_BENCH)" --name sram_pins --work $(CHECKS)/sram_pins \
	  --test corereset --test registers

# FLAT TIMING
# Both levels' final netlists, linked at the top, with sign-off's parasitics of each level, in each mode.
# One session a corner, since several loaded corners mix their clock latencies.
flat_libs = $(if $(filter slow,$1),$(SLOW_CELLS) $(SLOW_MEMORIES),$(FAST_CORNER_CELLS) $(FAST_MEMORIES))
flat_spef = $(SIGNOFF_OUT)/$1/parasitics/$(if $(filter slow,$2),slow_1p08V_125C,fast_1p32V_m40C).spef
# $(call flat_timing,mode,corner,name,top's SPEF,partition's SPEF)
flat_timing = mkdir -p $(CHECKS) && FLAT_NAME=$3 FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_TOP=trf_top \
  FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_64).lef $(SRAM_DIR)/lef/$(SRAM_256).lef" \
  FLAT_LIBS="$(call flat_libs,$2)" FLAT_NETLISTS="$(TOP_FINAL)/trf_top.v $(PART_FINAL)/trf_part.v" \
  FLAT_SDC=constraints/trf_top.$1.sdc FLAT_TOP_SPEF=$4 FLAT_BLOCK_SPEF=$5 \
  FLAT_BLOCK_INSTANCES="u_part0 u_part1 u_part2 u_part3" FLAT_MACRO_CLOCK_PINS="RM_IHPSG13_* A_CLK" \
  $(PNR_RUN) -log $(CHECKS)/$3.log scripts/flat_timing.tcl > /dev/null; \
  status=$$?; grep -E '^(CHECK|FAIL:|clock |setup |hold |transition |unannotated|partially|unloaded|boundary:|Found|flat_timing:)' $(CHECKS)/$3.log \
  || echo "CHECK $3 FAIL no_result see_$(CHECKS)/$3.log"; exit $$status

check-flat-timing:
	@$(MAKE) --no-print-directory -k $(FLAT_CHECKS)

$(FLAT_CHECKS): check-flat-%:
	@$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing_$(subst -,_,$*),$(call flat_spef,trf_top,$(word 2,$(subst -, ,$*))),$(call flat_spef,trf_part,$(word 2,$(subst -, ,$*))))

# CLOCK TRANSITION
# Every pin of the clock networks, each level alone at the slow corner on sign-off's extracted wires.
# $(call clock_transition,level,netlist,more LEFs,more libraries,name,SPEF)
clock_transition = (mkdir -p $(CHECKS) && TRANSITION_NAME=$5 TRANSITION_TOP=$1 TRANSITION_LIMIT=0.45 \
  TRANSITION_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $3" TRANSITION_LIBS="$(SLOW_CELLS) $(SLOW_MEMORIES) $4" \
  TRANSITION_NETLIST=$2 TRANSITION_SDC=constraints/$1.func.sdc \
  TRANSITION_SPEF=$6 $(PNR_RUN) -log $(CHECKS)/$5.log scripts/clock_transition.tcl > /dev/null; \
  status=$$?; grep -E '^(CHECK|FAIL:|clock |over: |annotation: |clock_transition:)' $(CHECKS)/$5.log \
  || echo "CHECK $5 FAIL no_result see_$(CHECKS)/$5.log"; exit $$status)

check-clock-transition:
	@$(call clock_transition,trf_part,$(PART_FINAL)/trf_part.v,,,clock_transition_trf_part,$(call flat_spef,trf_part,slow)); \
	part=$$?; $(call clock_transition,trf_top,$(TOP_FINAL)/trf_top.v,$(PART_VIEWS)/trf_part.lef,$(PART_VIEWS)/trf_part_slow.lib,clock_transition_trf_top,$(call flat_spef,trf_top,slow)); \
	exit $$(( part || $$? ))

# TIMING WITH FILL
# The flat checks and the clock pins again on the project's own extraction (make parasitics), once
# without fill and once with it, printed side by side. Setup, transition, insertion and skew are judged
# with fill, and hold both with and without it, because fill slows the launching wires of short paths
# only in part. Either run failing fails the check.
# FILLED_FLAT_CHECKS is set at the head of this file, before the own-check list reads it.
OWN_PARASITICS = $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/filled/slow.spef $(PARASITICS)/$(level)/bare/slow.spef)

# $(call flat_with_fill,mode,corner)
flat_with_fill = $(foreach kind,bare filled,( $(call flat_timing,$1,$2,flat_$(kind)_$1_$2,$(call own_spef,trf_top,$(kind),$2),$(call own_spef,trf_part,$(kind),$2)) ) > /dev/null;) \
  $(PYTHON) scripts/fill_side_by_side.py --name flat_fill_$1_$2 --target 'slack>=0,transition_slack>=0,insertion<=5.1ns,skew<=0.6ns' \
  --without $(CHECKS)/flat_bare_$1_$2.log --with $(CHECKS)/flat_filled_$1_$2.log

$(FILLED_FLAT_CHECKS): check-flat-fill-%: $(OWN_PARASITICS)
	@$(call flat_with_fill,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# $(call clock_transition_with_fill,level,netlist,more LEFs,more libraries)
clock_transition_with_fill = $(foreach kind,bare filled,$(call clock_transition,$1,$2,$3,$4,clock_transition_$(kind)_$1,$(call own_spef,$1,$(kind),slow)) > /dev/null;) \
  $(PYTHON) scripts/fill_side_by_side.py --name clock_transition_fill_$1 --target 'clock_pin_transition<=0.45ns' \
  --without $(CHECKS)/clock_transition_bare_$1.log --with $(CHECKS)/clock_transition_filled_$1.log

.PHONY: $(FILLED_FLAT_CHECKS) check-clock-transition-fill
check-clock-transition-fill: $(OWN_PARASITICS)
	@$(call clock_transition_with_fill,trf_part,$(PART_FINAL)/trf_part.v); part=$$?; \
	$(call clock_transition_with_fill,trf_top,$(TOP_FINAL)/trf_top.v,$(PART_VIEWS)/trf_part.lef,$(PART_VIEWS)/trf_part_slow.lib); \
	exit $$(( part || $$? ))

# HOLD BUFFERS
check-hold:
	@$(PYTHON) scripts/hold_share.py --name hold_share_part --def $(PART_FINAL)/trf_part.def $(PART_LEFS); \
	part=$$?; $(PYTHON) scripts/hold_share.py --name hold_share_top --def $(TOP_FINAL)/trf_top.def $(TOP_LEFS); \
	exit $$(( part || $$? ))

# STATIC IR DROP
# 2% a rail, shared as 1% for each level, read from each level's last sign-off run.
check-ir:
	@$(PYTHON) scripts/ir_share.py --name ir_drop_shared --level trf_part=$(SIGNOFF_OUT)/trf_part/report.json \
	  --level trf_top=$(SIGNOFF_OUT)/trf_top/report.json --level-limit 1.0 --total-limit 2.0

# CLOCK TRUNKS
check-trunks: $(LONGLIFE)
	@$(PYTHON) scripts/clock_trunks.py --name clock_trunk_part --def $(PART_FINAL)/trf_part.def $(PART_LEFS) \
	  --clock clk --rule $(LONGLIFE); part=$$?; \
	$(PYTHON) scripts/clock_trunks.py --name clock_trunk_top --def $(TOP_FINAL)/trf_top.def $(TOP_LEFS) \
	  --clock clk --clock pclk --rule $(LONGLIFE); exit $$(( part || $$? ))

# SCAN SHIFT
# The partition alone on its 16 chains, then the top with the partitions' netlists inside on all 80.
scan_shift = $(PYTHON) scripts/scan_shift.py --run "$(SIM_BENCH)" --limit 450 --name scan_shift_$1_part \
  --top trf_part --netlist $3 --chains 0-15 --work $(CHECKS)/scan_$1_part; part=$$?; \
  $(PYTHON) scripts/scan_shift.py --run "$(SIM_BENCH)" --limit 450 --name scan_shift_$1_top \
  --top trf_top --netlist $2 --netlist $3 --chains 0-79 --work $(CHECKS)/scan_$1_top; exit $$(( part || $$? ))

check-scan-placed: $(PART)/3_3_dplace.odb $(TOP)/3_3_dplace.odb
	$(need_sim)
	@$(call scan_shift,placed,$(TOP)/3_3_dplace.v,$(PART)/3_3_dplace.v)

check-scan-final:
	$(need_sim)
	@$(call scan_shift,final,$(TOP_FINAL)/trf_top.v,$(PART_FINAL)/trf_part.v)

# FOUR-STATE RESET
# From unknown state, both resets, then no unknown control output: the RTL and each level's synthesized netlist.
TOP_CONTROLS := road_valid,road_first,pready,pslverr
PART_CONTROLS := cand_valid,cfg_ack
xprop = $(PYTHON) scripts/xprop_reset.py --run "$(SIM_BENCH)" --name xprop_$1 --work $(CHECKS)/xprop_$1 $2

check-xprop: $(PART)/synth/trf_part.v $(TOP)/synth/trf_top.v
	$(need_sim)
	@status=0; \
	$(call xprop,rtl_part,--top trf_part $(addprefix --source ,$(RTL_FILES)) --clock clk=7.14 --reset rst_n \
	  --watch $(PART_CONTROLS)) || status=1; \
	$(call xprop,rtl_top,--top trf_top $(addprefix --source ,$(RTL_FILES)) --clock clk=7.14 --clock pclk=20 \
	  --reset rst_n --reset presetn --watch $(TOP_CONTROLS)) || status=1; \
	$(call xprop,synth_part,--top trf_part --source $(PART)/synth/trf_part.v --clock clk=7.14 --reset rst_n \
	  --watch $(PART_CONTROLS)) || status=1; \
	$(call xprop,synth_top,--top trf_top --source $(TOP)/synth/trf_top.v --source $(PART)/synth/trf_part.v \
	  --clock clk=7.14 --clock pclk=20 --reset rst_n --reset presetn --watch $(TOP_CONTROLS)) || status=1; \
	exit $$status

# SCAN CHAINS PER CLOCK
check-chains-final:
	@$(PYTHON) scripts/chain_count.py --name scan_chains_part --level trf_part --def $(PART_FINAL)/trf_part.def \
	  $(PART_LEFS); part=$$?; \
	$(PYTHON) scripts/chain_count.py --name scan_chains_top --level trf_top --def $(TOP_FINAL)/trf_top.def \
	  $(TOP_LEFS); exit $$(( part || $$? ))

test-checks:
	$(PYTHON) -m pytest -q tests/test_own_checks.py

# LIBERTY AGAINST LAYOUT
# Each level's hand-off Liberty view against its routed netlist on the extraction with fill that wrote it,
# port by port, at the slow and fast corners. The tolerance is derived in the integration notes.
LIBERTY_TOLERANCE := 0.010
liberty_layout_libs_trf_part = $(call corner_cell_lib,$1) $(SRAM_DIR)/lib/$(SRAM_64)_$(corner_memories_$1).lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$1).lib
liberty_layout_libs_trf_top = $(call corner_cell_lib,$1) $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$1).lib \
  $(PART_VIEWS)/trf_part_$1.lib
liberty_layout_lefs_trf_part = $(SRAM_DIR)/lef/$(SRAM_64).lef $(SRAM_DIR)/lef/$(SRAM_256).lef
liberty_layout_lefs_trf_top = $(SRAM_DIR)/lef/$(SRAM_256).lef $(PART_VIEWS)/trf_part.lef

# $(call liberty_vs_layout,level,corner)
liberty_vs_layout = $(PYTHON) scripts/liberty_vs_layout.py --name liberty_$1_$2 --level $1 --corner $2 \
  --netlist $(BUILD)/$1/final/$1.v --spef $(call own_spef,$1,filled,$2) --sdc constraints/$1.func.sdc \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(liberty_layout_lefs_$1)) \
  $(addprefix --lib ,$(call liberty_layout_libs_$1,$2)) --cell-lib $(BUILD)/$1/views/handoff/$1_$2.lib \
  --cell-lef $(BUILD)/$1/views/$1.lef --tolerance $(LIBERTY_TOLERANCE) --timer "$(PNR_RUN)" --work $(CHECKS)/liberty_$1_$2

check-liberty: $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/filled/slow.spef)
	@status=0; \
	$(foreach level,trf_part trf_top,$(foreach corner,slow fast,$(call liberty_vs_layout,$(level),$(corner)) || status=1; )) \
	exit $$status
