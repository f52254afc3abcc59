THREADS ?= 8
PYTHON ?= python3
RTL_DIR ?= rtl
BUILD := build

include tools/tools.mk

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_64 := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_256 := RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_MEMORIES := $(SRAM_DIR)/lib/$(SRAM_64)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_256)_slow_1p08V_125C.lib
KIT_DIR := $(BUILD)/kit
LONGLIFE := $(KIT_DIR)/longlife.tcl

export THREADS PLATFORM_DIR SRAM_DIR TECH_LEF CELL_LEF KIT_DIR
export PART_VIEWS = $(BUILD)/trf_part/views
export TRF_CORNER ?= slow

RTL_FILES = $(RTL_DIR)/trf_pkg.sv $(filter-out $(RTL_DIR)/trf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Cells that synthesis must not choose: scan twins come in after the floorplan, delay cells only for hold.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* \
  sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*

FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/stages/start.tcl tools/tools.mk

# A new version of a tool redoes its stages too.
TOOLS_SEEN := $(shell $(TOOL_VERSIONS) 2>&1)

# A stage reruns when the content of its inputs changes. Each stage's .inputs file holds a hash of its
# input files and settings and is rewritten only when that hash changes.
define hash_inputs
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# $(call pnr_stage,level,stage,sdc,netlist)
pnr_stage = mkdir -p $(BUILD)/$1/logs && FLOW_BLOCK=$1 FLOW_DIR=$(BUILD)/$1 FLOW_SDC=$3 FLOW_NETLIST=$4 \
  $(PNR_RUN) -log $(BUILD)/$1/logs/$2.log flow/stages/$2.tcl > /dev/null || { tail -20 $(BUILD)/$1/logs/$2.log; exit 1; }

.PHONY: all part top synth floorplan place stitch dplace views ci-flow check-floorplan equivalence early test tool-versions \
  clean-part clean-top FORCE
all: part top

# LONG-LIFE SET-UP
$(KIT_DIR)/longlife.inputs: FORCE
	$(call hash_inputs,$@,scripts/longlife.py $(TECH_LEF) $(SLOW_CELLS) $(FAST_CELLS),$(TOOLS_SEEN))

$(LONGLIFE): $(KIT_DIR)/longlife.inputs
	$(PYTHON) scripts/longlife.py --tech-lef $(TECH_LEF) --liberty $(SLOW_CELLS) --liberty $(FAST_CELLS) --output $@

# PARTITION
PART := $(BUILD)/trf_part
PART_SDC := constraints/trf_part.func.sdc
PART_SDC_FILES := $(PART_SDC) constraints/trf_part.clocks.sdc
PART_BLOCK := $(wildcard flow/trf_part/*.tcl)

$(PART)/stamps/synth.inputs: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(PART_SDC_FILES) tools/synth.tcl $(SLOW_CELLS) $(SLOW_MEMORIES),$(SYNTH_DONT_USE) $(TOOLS_SEEN))

$(PART)/synth/trf_part.v: $(PART)/stamps/synth.inputs
	mkdir -p $(PART)/logs
	SYNTH_TOP=trf_part SYNTH_OUT=$(PART)/synth SYNTH_SDC=$(PART_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_CELLS) $(SLOW_MEMORIES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(PART)/logs/1_synth.log 2>&1 || { tail -20 $(PART)/logs/1_synth.log; exit 1; }

$(PART)/stamps/floorplan.inputs: $(PART)/synth/trf_part.v $(LONGLIFE) FORCE
	$(call hash_inputs,$@,$(PART)/synth/trf_part.v $(LONGLIFE) $(PART_SDC_FILES) $(FLOW_SCRIPTS) $(PART_BLOCK) flow/stages/floorplan.tcl,$(TOOLS_SEEN))

$(PART)/2_2_floorplan.odb: $(PART)/stamps/floorplan.inputs
	$(call pnr_stage,trf_part,floorplan,$(PART_SDC),$(PART)/synth/trf_part.v)

$(PART)/stamps/place.inputs: $(PART)/2_2_floorplan.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(PART_SDC_FILES) $(FLOW_SCRIPTS) $(PART_BLOCK) flow/stages/place.tcl,$(TOOLS_SEEN))

$(PART)/3_1_place.odb: $(PART)/stamps/place.inputs
	$(call pnr_stage,trf_part,place,$(PART_SDC))

$(PART)/stamps/stitch.inputs: $(PART)/3_1_place.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(PART_SDC_FILES) $(FLOW_SCRIPTS) $(PART_BLOCK) flow/stages/stitch.tcl,$(TOOLS_SEEN))

$(PART)/3_2_stitch.odb: $(PART)/stamps/stitch.inputs
	$(call pnr_stage,trf_part,stitch,$(PART_SDC))

$(PART)/stamps/dplace.inputs: $(PART)/3_2_stitch.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(PART_SDC_FILES) $(FLOW_SCRIPTS) $(PART_BLOCK) flow/stages/dplace.tcl,$(TOOLS_SEEN))

$(PART)/3_3_dplace.odb: $(PART)/stamps/dplace.inputs
	$(call pnr_stage,trf_part,dplace,$(PART_SDC))

# Abstract of the placed partition for the top: one session a corner, from an SDC without drivers.
VIEW_CORNERS := slow fast typ

$(PART)/stamps/views.inputs: $(PART)/3_3_dplace.odb FORCE
	$(call hash_inputs,$@,$< $(PART_SDC_FILES) $(FLOW_SCRIPTS) $(PART_BLOCK) flow/stages/abstract.tcl,$(VIEW_CORNERS) $(TOOLS_SEEN))

$(PART)/views/trf_part.lef: $(PART)/stamps/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner FLOW_BLOCK=trf_part FLOW_DIR=$(PART) FLOW_SDC=$(PART_SDC) \
	  $(PNR_RUN) -log $(PART)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(PART)/logs/abstract_$$corner.log; exit 1; }; \
	done

part: $(PART)/3_3_dplace.odb $(PART)/views/trf_part.lef

# TOP
TOP := $(BUILD)/trf_top
TOP_SDC := constraints/trf_top.func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/trf_top.clocks.sdc
TOP_BLOCK := $(wildcard flow/trf_top/*.tcl)

$(TOP)/stamps/synth.inputs: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(TOP_SDC_FILES) tools/synth.tcl $(SLOW_CELLS) $(SLOW_MEMORIES),$(SYNTH_DONT_USE) $(TOOLS_SEEN))

$(TOP)/synth/trf_top.v: $(TOP)/stamps/synth.inputs
	mkdir -p $(TOP)/logs
	SYNTH_TOP=trf_top SYNTH_OUT=$(TOP)/synth SYNTH_SDC=$(TOP_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_CELLS) $(SLOW_MEMORIES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=trf_part \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

$(TOP)/stamps/floorplan.inputs: $(TOP)/synth/trf_top.v $(LONGLIFE) $(PART)/views/trf_part.lef FORCE
	$(call hash_inputs,$@,$(TOP)/synth/trf_top.v $(LONGLIFE) $(PART)/views/trf_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/trf_part_$(corner).lib) $(TOP_SDC_FILES) $(FLOW_SCRIPTS) $(TOP_BLOCK) flow/stages/floorplan.tcl,$(TOOLS_SEEN))

$(TOP)/2_2_floorplan.odb: $(TOP)/stamps/floorplan.inputs
	$(call pnr_stage,trf_top,floorplan,$(TOP_SDC),$(TOP)/synth/trf_top.v)

$(TOP)/stamps/place.inputs: $(TOP)/2_2_floorplan.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(TOP_SDC_FILES) $(FLOW_SCRIPTS) $(TOP_BLOCK) flow/stages/place.tcl,$(TOOLS_SEEN))

$(TOP)/3_1_place.odb: $(TOP)/stamps/place.inputs
	$(call pnr_stage,trf_top,place,$(TOP_SDC))

$(TOP)/stamps/stitch.inputs: $(TOP)/3_1_place.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(TOP_SDC_FILES) $(FLOW_SCRIPTS) $(TOP_BLOCK) flow/stages/stitch.tcl,$(TOOLS_SEEN))

$(TOP)/3_2_stitch.odb: $(TOP)/stamps/stitch.inputs
	$(call pnr_stage,trf_top,stitch,$(TOP_SDC))

$(TOP)/stamps/dplace.inputs: $(TOP)/3_2_stitch.odb FORCE
	$(call hash_inputs,$@,$< $(LONGLIFE) $(TOP_SDC_FILES) $(FLOW_SCRIPTS) $(TOP_BLOCK) flow/stages/dplace.tcl,$(TOOLS_SEEN))

$(TOP)/3_3_dplace.odb: $(TOP)/stamps/dplace.inputs
	$(call pnr_stage,trf_top,dplace,$(TOP_SDC))

top: $(TOP)/3_3_dplace.odb

# STAGE TARGETS
synth: $(PART)/synth/trf_part.v $(TOP)/synth/trf_top.v
floorplan: $(PART)/2_2_floorplan.odb $(TOP)/2_2_floorplan.odb
place: $(PART)/3_1_place.odb $(TOP)/3_1_place.odb
stitch: $(PART)/3_2_stitch.odb $(TOP)/3_2_stitch.odb
dplace: $(PART)/3_3_dplace.odb $(TOP)/3_3_dplace.odb
views: $(PART)/views/trf_part.lef
part-synth: $(PART)/synth/trf_part.v
part-floorplan: $(PART)/2_2_floorplan.odb
part-place: $(PART)/3_1_place.odb
part-stitch: $(PART)/3_2_stitch.odb
part-dplace: $(PART)/3_3_dplace.odb
top-synth: $(TOP)/synth/trf_top.v
top-floorplan: $(TOP)/2_2_floorplan.odb
top-place: $(TOP)/3_1_place.odb
top-stitch: $(TOP)/3_2_stitch.odb
top-dplace: $(TOP)/3_3_dplace.odb

# CHECKS
# The partition through global placement. The stages stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. The floorplan check then holds the
# layout to its targets. Keep-outs are left to the check after detailed placement, because global
# placement is not legal yet and cells near an SRAM's pins still overlap its halo.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --lef $(CELL_LEF) \
  --lef $(SRAM_DIR)/lef/$(SRAM_64).lef --lef $(SRAM_DIR)/lef/$(SRAM_256).lef

ci-flow: $(PART)/3_1_place.odb
	$(FLOORPLAN_CHECK) --level trf_part --start-def $(PART)/2_2_floorplan.def --def $(PART)/3_1_place.def --skip keepouts

check-floorplan: $(PART)/3_3_dplace.odb $(TOP)/3_3_dplace.odb
	$(FLOORPLAN_CHECK) --level trf_part --start-def $(PART)/2_2_floorplan.def --def $(PART)/3_3_dplace.def
	$(FLOORPLAN_CHECK) --lef $(PART_VIEWS)/trf_part.lef --level trf_top --start-def $(TOP)/2_2_floorplan.def \
	  --def $(TOP)/3_3_dplace.def

test:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py tests/test_longlife.py

# The flow's last partition netlist against the RTL, with scan_en held at 0 and the scan outputs removed.
equivalence: $(PART)/3_3_dplace.odb
	$(EQUIV_RUN) trf_part $(PART)/3_3_dplace.v $(PART)/equivalence "$(SLOW_CELLS) $(SLOW_MEMORIES)" "$(RTL_FILES)"

early: $(PART)/3_3_dplace.odb $(TOP)/synth/trf_top.v
	signoff run signoff/trf_part.toml --early $(PART)/3_3_dplace.def
	signoff run signoff/trf_top.toml --early $(TOP)/synth/trf_top.v

tool-versions:
	@$(TOOL_VERSIONS)

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)
