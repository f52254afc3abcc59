THREADS ?= 8
PYTHON ?= python3
RTL_DIR ?= rtl
BUILD := build
PARASITICS := $(BUILD)/parasitics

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
LONGLIFE_SDC ?= constraints/longlife.sdc

export THREADS PLATFORM_DIR SRAM_DIR TECH_LEF CELL_LEF KIT_DIR
export PART_VIEWS = $(BUILD)/trf_part/views
export TRF_CORNER ?= slow

RTL_FILES = $(RTL_DIR)/trf_pkg.sv $(filter-out $(RTL_DIR)/trf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# Cells that synthesis must not choose: scan twins come in after the floorplan, delay cells only for hold.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* \
  sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_decap* sg13g2_fill*

FLOW_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/stages/start.tcl tools/tools.mk tools/hooks.tcl
# The fill script, and the top's floorplan whose TopMetal2 straps bound the partition's lanes.
FILL_INPUTS = scripts/fill.py flow/trf_top/floorplan.tcl $(OUTLINE)
STAGE_INPUTS_fill = $(FILL_INPUTS)

# A new version of a tool redoes its stages too.
TOOLS_SEEN := $(shell $(TOOL_VERSIONS) 2>&1)

# A stage reruns when the content of its inputs changes. Each stage's .inputs file holds a hash of its
# input files and settings and is rewritten only when that hash changes.
define hash_inputs
	@mkdir -p $(dir $1)
	@{ sha256sum $2 && echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# $(call pnr_stage,level,stage,netlist)
pnr_stage = mkdir -p $(BUILD)/$1/logs && FLOW_BLOCK=$1 FLOW_DIR=$(BUILD)/$1 FLOW_SDC=constraints/$1.func.sdc \
  FLOW_SHIFT_SDC=constraints/$1.shift.sdc FLOW_OUTLINE=$(OUTLINE) FLOW_NETLIST=$3 \
  $(PNR_RUN) -log $(BUILD)/$1/logs/$2.log flow/stages/$2.tcl > /dev/null || { tail -20 $(BUILD)/$1/logs/$2.log; exit 1; }

# $(call stage_rules,level,stage,input,output): one stage of the layout, from one saved database to the next
define stage_rules
$(BUILD)/$1/stamps/$2.inputs: $(BUILD)/$1/$3.odb FORCE
	$$(call hash_inputs,$$@,$(BUILD)/$1/$3.odb $$(LONGLIFE) $$($1_SDC_FILES) $$(FLOW_SCRIPTS) $$($1_BLOCK) flow/stages/$2.tcl $$(STAGE_INPUTS_$2),$$(TOOLS_SEEN))

$(BUILD)/$1/$4.odb: $(BUILD)/$1/stamps/$2.inputs
	$$(call pnr_stage,$1,$2)
endef

# $(call layout_rules,level): every stage after the floorplan, the final files and the picture
define layout_rules
$(call stage_rules,$1,place,2_2_floorplan,3_1_place)
$(call stage_rules,$1,stitch,3_1_place,3_2_stitch)
$(call stage_rules,$1,dplace,3_2_stitch,3_3_dplace)
$(call stage_rules,$1,cts,3_3_dplace,4_2_shift)
$(call stage_rules,$1,route,4_2_shift,5_2_route)
$(call stage_rules,$1,fill,5_2_route,5_3_fill)
$(call stage_rules,$1,eco,5_3_fill,6_1_eco)

$(BUILD)/$1/stamps/final.inputs: $(BUILD)/$1/6_1_eco.odb $$($1_GDS_INPUTS) FORCE
	$$(call hash_inputs,$$@,$(BUILD)/$1/6_1_eco.odb $$(FLOW_SCRIPTS) flow/stages/final.tcl scripts/merge_gds.py scripts/fill.py $$($1_GDS_INPUTS),$$(TOOLS_SEEN))

$(BUILD)/$1/final/$1.gds: $(BUILD)/$1/stamps/final.inputs
	$$(call pnr_stage,$1,final)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$(BUILD)/$1/final/$1.def \
	  -rd lefs="$$(TECH_LEF) $$(CELL_LEF) $$($1_LEFS)" -rd gds="$$(CELL_GDS) $$($1_GDS_INPUTS)" \
	  -rd map=$$(PLATFORM_DIR)/sg13g2.map -rd out=$$@ > $(BUILD)/$1/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/logs/gds.log; exit 1; }

doc/images/$1.png: $(BUILD)/$1/final/$1.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/$1/final/$1.def FLOW_LEFS="$$(TECH_LEF) $$(CELL_LEF) $$($1_LEFS)" \
	  FLOW_IMAGE=$$@ openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$1/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$1/logs/picture.log; exit 1; }
endef

.PHONY: all part top synth floorplan place stitch dplace cts route fill eco final views pictures signoff signoff-1.1 ci-flow \
  check-floorplan equivalence early test tool-versions clean-part clean-top longlife-sdc FORCE
all: part top

# LONG-LIFE SET-UP
# The transition limits and derates are committed with the constraints, so that sign-off reads them too.
# The flow's file holds the trunk rule, and is written only while the committed limits and derates are
# those that the kit gives now.
LONGLIFE_RUN = $(PYTHON) scripts/longlife.py --tech-lef $(TECH_LEF) --liberty $(SLOW_CELLS) --liberty $(FAST_CELLS)

$(KIT_DIR)/longlife.inputs: FORCE
	$(call hash_inputs,$@,scripts/longlife.py $(LONGLIFE_SDC) $(TECH_LEF) $(SLOW_CELLS) $(FAST_CELLS),$(TOOLS_SEEN))

$(LONGLIFE): $(KIT_DIR)/longlife.inputs
	$(LONGLIFE_RUN) --sdc $(LONGLIFE_SDC) --check --output $@

longlife-sdc:
	$(LONGLIFE_RUN) --sdc $(LONGLIFE_SDC)

# OUTLINES
# Both levels take their outlines from one derivation over the synthesized areas of both.
OUTLINE := $(BUILD)/outline/outline.tcl
SRAM_LEFS := $(SRAM_DIR)/lef/$(SRAM_64).lef $(SRAM_DIR)/lef/$(SRAM_256).lef

$(BUILD)/outline/outline.inputs: $(BUILD)/trf_part/synth/trf_part.v $(BUILD)/trf_top/synth/trf_top.v FORCE
	$(call hash_inputs,$@,$(BUILD)/trf_part/synth/trf_part.v $(BUILD)/trf_top/synth/trf_top.v scripts/outline.py $(CELL_LEF) $(SRAM_LEFS),)

$(OUTLINE): $(BUILD)/outline/outline.inputs
	$(PYTHON) scripts/outline.py --part-netlist $(BUILD)/trf_part/synth/trf_part.v --top-netlist $(BUILD)/trf_top/synth/trf_top.v \
	  --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --output $@

CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_64).gds $(SRAM_DIR)/gds/$(SRAM_256).gds

# PARTITION
PART := $(BUILD)/trf_part
trf_part_SDC_FILES := constraints/trf_part.func.sdc constraints/trf_part.shift.sdc constraints/trf_part.clocks.sdc \
  constraints/longlife.sdc
trf_part_BLOCK := $(wildcard flow/trf_part/*.tcl)
trf_part_LEFS := $(SRAM_LEFS)
trf_part_GDS_INPUTS := $(SRAM_GDS)

$(PART)/stamps/synth.inputs: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(trf_part_SDC_FILES) tools/synth.tcl $(SLOW_CELLS) $(SLOW_MEMORIES),$(SYNTH_DONT_USE) $(TOOLS_SEEN))

$(PART)/synth/trf_part.v: $(PART)/stamps/synth.inputs
	mkdir -p $(PART)/logs
	SYNTH_TOP=trf_part SYNTH_OUT=$(PART)/synth SYNTH_SDC=constraints/trf_part.func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_CELLS) $(SLOW_MEMORIES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(PART)/logs/1_synth.log 2>&1 || { tail -20 $(PART)/logs/1_synth.log; exit 1; }

$(PART)/stamps/floorplan.inputs: $(PART)/synth/trf_part.v $(LONGLIFE) $(OUTLINE) FORCE
	$(call hash_inputs,$@,$(PART)/synth/trf_part.v $(LONGLIFE) $(OUTLINE) $(trf_part_SDC_FILES) $(FLOW_SCRIPTS) $(trf_part_BLOCK) flow/stages/floorplan.tcl,$(TOOLS_SEEN))

$(PART)/2_2_floorplan.odb: $(PART)/stamps/floorplan.inputs
	$(call pnr_stage,trf_part,floorplan,$(PART)/synth/trf_part.v)

$(eval $(call layout_rules,trf_part))

# Views of the routed partition for the top: one session a corner, from constraints without drivers, on the
# partition's own extraction with fill.
VIEW_CORNERS := slow fast typ

$(PART)/stamps/views.inputs: $(PART)/6_1_eco.odb $(PARASITICS)/trf_part/filled/slow.spef FORCE
	$(call hash_inputs,$@,$< $(foreach corner,$(VIEW_CORNERS),$(PARASITICS)/trf_part/filled/$(corner).spef) $(trf_part_SDC_FILES) $(FLOW_SCRIPTS) $(trf_part_BLOCK) flow/stages/abstract.tcl $(FILL_INPUTS),$(VIEW_CORNERS) $(TOOLS_SEEN))

$(PART)/views/trf_part.lef: $(PART)/stamps/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner VIEW_SPEF=$(PARASITICS)/trf_part/filled/$$corner.spef \
	  FLOW_BLOCK=trf_part FLOW_DIR=$(PART) FLOW_SDC=constraints/trf_part.func.sdc FLOW_OUTLINE=$(OUTLINE) \
	  $(PNR_RUN) -log $(PART)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(PART)/logs/abstract_$$corner.log; exit 1; }; \
	done

part: $(PART)/final/trf_part.gds $(PART)/views/trf_part.lef

# TOP
TOP := $(BUILD)/trf_top
trf_top_SDC_FILES := constraints/trf_top.func.sdc constraints/trf_top.shift.sdc constraints/trf_top.clocks.sdc \
  constraints/longlife.sdc
trf_top_BLOCK := $(wildcard flow/trf_top/*.tcl)
trf_top_LEFS := $(SRAM_DIR)/lef/$(SRAM_256).lef $(PART)/views/trf_part.lef
trf_top_GDS_INPUTS := $(SRAM_DIR)/gds/$(SRAM_256).gds $(PART)/final/trf_part.gds

$(TOP)/stamps/synth.inputs: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) $(trf_top_SDC_FILES) tools/synth.tcl $(SLOW_CELLS) $(SLOW_MEMORIES),$(SYNTH_DONT_USE) $(TOOLS_SEEN))

$(TOP)/synth/trf_top.v: $(TOP)/stamps/synth.inputs
	mkdir -p $(TOP)/logs
	SYNTH_TOP=trf_top SYNTH_OUT=$(TOP)/synth SYNTH_SDC=constraints/trf_top.func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_CELLS) $(SLOW_MEMORIES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=trf_part \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

$(TOP)/stamps/floorplan.inputs: $(TOP)/synth/trf_top.v $(LONGLIFE) $(OUTLINE) $(PART)/views/trf_part.lef FORCE
	$(call hash_inputs,$@,$(TOP)/synth/trf_top.v $(LONGLIFE) $(OUTLINE) $(PART)/views/trf_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART)/views/trf_part_$(corner).lib $(PART)/views/trf_part_clock_$(corner).txt) $(trf_top_SDC_FILES) $(FLOW_SCRIPTS) $(trf_top_BLOCK) flow/stages/floorplan.tcl,$(TOOLS_SEEN))

$(TOP)/2_2_floorplan.odb: $(TOP)/stamps/floorplan.inputs
	$(call pnr_stage,trf_top,floorplan,$(TOP)/synth/trf_top.v)

$(eval $(call layout_rules,trf_top))

top: $(TOP)/final/trf_top.gds

# STAGE TARGETS
synth: $(PART)/synth/trf_part.v $(TOP)/synth/trf_top.v
floorplan: $(PART)/2_2_floorplan.odb $(TOP)/2_2_floorplan.odb
place: $(PART)/3_1_place.odb $(TOP)/3_1_place.odb
stitch: $(PART)/3_2_stitch.odb $(TOP)/3_2_stitch.odb
dplace: $(PART)/3_3_dplace.odb $(TOP)/3_3_dplace.odb
cts: $(PART)/4_2_shift.odb $(TOP)/4_2_shift.odb
route: $(PART)/5_2_route.odb $(TOP)/5_2_route.odb
fill: $(PART)/5_3_fill.odb $(TOP)/5_3_fill.odb
eco: $(PART)/6_1_eco.odb $(TOP)/6_1_eco.odb
final: $(PART)/final/trf_part.gds $(TOP)/final/trf_top.gds
views: $(PART)/views/trf_part.lef
pictures: doc/images/trf_part.png doc/images/trf_top.png
part-synth: $(PART)/synth/trf_part.v
part-floorplan: $(PART)/2_2_floorplan.odb
part-place: $(PART)/3_1_place.odb
part-stitch: $(PART)/3_2_stitch.odb
part-dplace: $(PART)/3_3_dplace.odb
part-cts: $(PART)/4_2_shift.odb
part-route: $(PART)/5_2_route.odb
part-fill: $(PART)/5_3_fill.odb
part-eco: $(PART)/6_1_eco.odb
part-final: $(PART)/final/trf_part.gds
top-synth: $(TOP)/synth/trf_top.v
top-floorplan: $(TOP)/2_2_floorplan.odb
top-place: $(TOP)/3_1_place.odb
top-stitch: $(TOP)/3_2_stitch.odb
top-dplace: $(TOP)/3_3_dplace.odb
top-cts: $(TOP)/4_2_shift.odb
top-route: $(TOP)/5_2_route.odb
top-fill: $(TOP)/5_3_fill.odb
top-eco: $(TOP)/6_1_eco.odb
top-final: $(TOP)/final/trf_top.gds

# Every level from the committed files to GDS: the release 1.1 base, then the release 1.2 ECO on it
# (mk/eco.mk). Sign-off runs on the ECO's configurations, one level after the other, and the own checks
# on its layout. The base is not signed off again, since the ECO stops unless its GDS files are the
# released ones. SIGNOFF_ARGS=--record writes the figures of a closing run to runs/signoff.csv.
signoff: eco-build
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-checks

# The release 1.1 sign-off of the base, for comparison.
signoff-1.1: $(PART)/final/trf_part.gds $(PART)/views/trf_part.lef $(TOP)/final/trf_top.gds
	signoff run signoff/trf_part.toml $(SIGNOFF_ARGS)
	signoff run signoff/trf_top.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks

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

# SPARE CELLS
# The nearest free spares of a kind to a point of a level's final database, such as
# make spares-near LEVEL=trf_part KIND=nand2 AT="120.5 340.0" COUNT=4
COUNT ?= 4

.PHONY: spares-near
spares-near:
	@$(if $(filter $(LEVEL),trf_part trf_top),,$(error LEVEL must be trf_part or trf_top, not '$(LEVEL)'))
	@mkdir -p $(BUILD)/$(LEVEL)/logs; \
	FLOW_BLOCK=$(LEVEL) FLOW_DIR=$(BUILD)/$(LEVEL) SPARE_KIND="$(KIND)" SPARE_AT="$(AT)" SPARE_COUNT="$(COUNT)" \
	  $(PNR_RUN) -log $(BUILD)/$(LEVEL)/logs/spares_near.log flow/stages/spares_near.tcl > /dev/null; status=$$?; \
	grep -v -e '^\[INFO' -e '^generated-by' -e '^read ' $(BUILD)/$(LEVEL)/logs/spares_near.log; exit $$status

tool-versions:
	@$(TOOL_VERSIONS)

clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

include mk/parasitics.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/ci.mk
