# RELEASE 1.3: METAL-ONLY ECOS ON THE RELEASE 1.1 LAYOUT
# The frozen design's sources and scripts stay as they are, so that the rules above rebuild the release
# 1.1 database. Release 1.2 changed the partition's metal and kept the top's layout; release 1.3 keeps that
# partition and changes the top's metal. Both ECOs start from the release 1.1 databases and write only
# under build/eco. Their RTL is the committed sources with the patches of eco/ applied, in a copy under
# build/eco/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_PART := $(ECO)/trf_part
ECO_TOP := $(ECO)/trf_top
ECO_BASE_12 := $(ECO)/base-1.2
ECO_PARASITICS := $(ECO)/parasitics
ECO_SIGNOFF := $(ECO)/signoff
ECO_CHECKS := $(ECO)/checks
# The ECO's layer set: the new wires and the fill redrawn along them stay on these.
ECO_LAYERS := Metal1 Metal2 Metal3
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3

.PHONY: eco-sources eco-base eco-synth eco-part eco-top eco-build eco-views eco-signoff eco-checks eco-handoff eco-picture \
  check-masks

# PATCHED SOURCES
$(ECO)/stamps/sources.inputs: FORCE
	$(call hash_inputs,$@,$(RTL_FILES) tb/tb_trf.sv $(wildcard tb/models/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO)/stamps/sources.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# RESYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks, by the same rule as the release synthesis, in the ECO's folders.
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ECO_CHECKING=1 PART=$(ECO_PART) TOP=$(ECO_TOP) RTL_DIR=$(ECO_SRC)/rtl \
	  $(ECO_PART)/synth/trf_part.v $(ECO_TOP)/synth/trf_top.v

ECO_CHECK_VARIABLES = ECO_CHECKING=1 PART_FINAL=$(ECO_PART)/final TOP_FINAL=$(ECO_TOP)/final PART_VIEWS=$(ECO_PART)/views \
  PARASITICS=$(ECO_PARASITICS) SIGNOFF_OUT=$(ECO_SIGNOFF) CHECKS=$(ECO_CHECKS) \
  trf_part_PARASITICS_DEF=$(ECO_PART)/final/trf_part.def trf_top_PARASITICS_DEF=$(ECO_TOP)/final/trf_top.def
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES)

# The rules below are left out of the make calls of the resynthesis and the own checks, which read the
# ECO's files as they are, so that those calls never reach the release's rules with the ECO's variables.
ifndef ECO_CHECKING

# BASE
# The metal is drawn only over the released masks: every ECO step stops unless both rebuilt release 1.1
# GDS files have the checksums of the release 1.1 list, and the top's ECO also stops unless the rebuilt
# release 1.2 partition and top have those of the release 1.2 list.
$(ECO)/stamps/base.inputs: $(PART)/final/trf_part.gds $(TOP)/final/trf_top.gds FORCE
	$(call hash_inputs,$@,$(PART)/final/trf_part.gds $(TOP)/final/trf_top.gds doc/handoff-1.1.sha256 scripts/base_gate.py,)

$(ECO)/base.pass: $(ECO)/stamps/base.inputs
	$(PYTHON) scripts/base_gate.py --list doc/handoff-1.1.sha256 \
	  --file trf_part.gds=$(PART)/final/trf_part.gds --file trf_top.gds=$(TOP)/final/trf_top.gds
	touch $@

eco-base: $(ECO)/base.pass

# METAL-ONLY ECO OF A LEVEL
# Spares connected on the routed, filled release database, the changed nets routed alone on the ECO's
# layers with every other net held, their routes put into the patched DEF, and fill redrawn along them.
# $(call eco_run,level,step,script)
eco_run = mkdir -p $(ECO)/$1/logs && FLOW_BLOCK=$1 FLOW_DIR=$(ECO)/$1 ECO_DIR=$(ECO)/$1 \
  ECO_BASE=$(BUILD)/$1/6_1_eco.odb ECO_LAYERS="$(ECO_LAYERS)" FLOW_OUTLINE=$(OUTLINE) FLOW_SDC=constraints/$1.func.sdc \
  PART_VIEWS=$(ECO_PART)/views $(PNR_RUN) -log $(ECO)/$1/logs/$2.log $3 > /dev/null || { tail -20 $(ECO)/$1/logs/$2.log; exit 1; }

# $(call eco_level_rules,level,gate,lefs)
define eco_level_rules
$(ECO)/$1/stamps/patch.inputs: $2 FORCE
	$$(call hash_inputs,$$@,$2 $(BUILD)/$1/6_1_eco.odb eco/$1_patch.tcl eco/patch_lib.tcl $$(FLOW_SCRIPTS) $$($1_BLOCK),$$(TOOLS_SEEN))

$(ECO)/$1/scratch.def: $(ECO)/$1/stamps/patch.inputs
	$$(call eco_run,$1,patch,eco/$1_patch.tcl)

$(ECO)/$1/stamps/route.inputs: $(ECO)/$1/scratch.def FORCE
	$$(call hash_inputs,$$@,$(ECO)/$1/scratch.def eco/route.tcl $3 $$(FLOW_SCRIPTS) $$($1_BLOCK),$$(ECO_LAYERS) $$(TOOLS_SEEN))

$(ECO)/$1/routed.def: $(ECO)/$1/stamps/route.inputs
	$$(call eco_run,$1,route,eco/route.tcl)

$(ECO)/$1/eco.def: $(ECO)/$1/routed.def eco/splice_routes.py
	$$(PYTHON) eco/splice_routes.py --patched $(ECO)/$1/patch.def --routed $(ECO)/$1/routed.def \
	  --nets $(ECO)/$1/changed_nets.txt --layers $$(ECO_LAYERS) --drc $(ECO)/$1/route_drc.rpt --out $$@

$(ECO)/$1/stamps/fill.inputs: $(ECO)/$1/eco.def FORCE
	$$(call hash_inputs,$$@,$(ECO)/$1/eco.def eco/fill.tcl $3 $$(FILL_INPUTS) $$(FLOW_SCRIPTS) $$($1_BLOCK),$$(ECO_LAYERS) $$(TOOLS_SEEN))

$(ECO)/$1/final/$1.def: $(ECO)/$1/stamps/fill.inputs
	$$(call eco_run,$1,fill,eco/fill.tcl)
endef

# PARTITION
# The change of release 1.2.
$(eval $(call eco_level_rules,trf_part,$(ECO)/base.pass,))

$(ECO_PART)/final/trf_part.gds: $(ECO_PART)/final/trf_part.def scripts/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$< \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(trf_part_LEFS)" -rd gds="$(CELL_GDS) $(trf_part_GDS_INPUTS)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd out=$@ > $(ECO_PART)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_PART)/logs/gds.log; exit 1; }

eco-part: $(ECO_PART)/final/trf_part.gds

# PARASITICS AND PARTITION VIEWS
# The ECO layout extracted as the release's own checks extract it (make parasitics), by the same rules
# with the ECO's files in place of the release's. The partition's timing views for the top come from its
# extraction with fill, one corner a session, by the release's view stage. Its abstract must equal the
# release's, since the top keeps its layout.
$(ECO_PART)/stamps/views.inputs: $(ECO_PART)/final/trf_part.gds FORCE
	$(ECO_MAKE) $(ECO_PARASITICS)/trf_part/filled/slow.spef
	$(call hash_inputs,$@,$(ECO_PART)/6_1_eco.odb $(foreach corner,$(VIEW_CORNERS),$(ECO_PARASITICS)/trf_part/filled/$(corner).spef) $(trf_part_SDC_FILES) $(FLOW_SCRIPTS) $(trf_part_BLOCK) flow/stages/abstract.tcl,$(VIEW_CORNERS) $(TOOLS_SEEN))

$(ECO_PART)/views/trf_part.lef: $(ECO_PART)/stamps/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner VIEW_SPEF=$(ECO_PARASITICS)/trf_part/filled/$$corner.spef \
	  FLOW_BLOCK=trf_part FLOW_DIR=$(ECO_PART) FLOW_SDC=constraints/trf_part.func.sdc FLOW_OUTLINE=$(OUTLINE) \
	  $(PNR_RUN) -log $(ECO_PART)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(ECO_PART)/logs/abstract_$$corner.log; exit 1; }; \
	done
	$(PYTHON) eco/same_abstract.py $@ $(PART)/views/trf_part.lef || { rm -f $@; exit 1; }

eco-views: $(ECO_PART)/views/trf_part.lef

# RELEASE 1.2 TOP
# Release 1.2 kept the top's release 1.1 layout and merged its GDS again with the ECO partition's. That
# GDS is rebuilt here only to gate the top's ECO and to compare its masks with.
# $(call merge_top_gds,def,out,log)
merge_top_gds = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/merge_gds.py -rd def=$1 \
  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(ECO_PART)/views/trf_part.lef" \
  -rd gds="$(CELL_GDS) $(SRAM_DIR)/gds/$(SRAM_256).gds $(ECO_PART)/final/trf_part.gds" \
  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd out=$2 > $3 2>&1 || { tail -20 $3; exit 1; }

$(ECO_BASE_12)/trf_top.gds: $(TOP)/final/trf_top.def $(ECO_PART)/final/trf_part.gds $(ECO_PART)/views/trf_part.lef
	mkdir -p $(ECO_BASE_12)
	$(call merge_top_gds,$<,$@,$(ECO_BASE_12)/gds.log)

$(ECO)/stamps/base-1.2.inputs: $(ECO_BASE_12)/trf_top.gds FORCE
	$(call hash_inputs,$@,$(ECO_PART)/final/trf_part.gds $(ECO_BASE_12)/trf_top.gds doc/handoff-1.2.sha256 scripts/base_gate.py,)

$(ECO)/base-1.2.pass: $(ECO)/stamps/base-1.2.inputs
	$(PYTHON) scripts/base_gate.py --list doc/handoff-1.2.sha256 \
	  --file trf_part.gds=$(ECO_PART)/final/trf_part.gds --file trf_top.gds=$(ECO_BASE_12)/trf_top.gds
	touch $@

# TOP
# The change of release 1.3, on the release 1.1 top database, which release 1.2 kept, with the release 1.2
# partition's views.
$(eval $(call eco_level_rules,trf_top,$(ECO)/base-1.2.pass,$(ECO_PART)/views/trf_part.lef))

$(ECO_TOP)/final/trf_top.gds: $(ECO_TOP)/final/trf_top.def $(ECO_PART)/final/trf_part.gds $(ECO_PART)/views/trf_part.lef
	$(call merge_top_gds,$<,$@,$(ECO_TOP)/logs/gds.log)

eco-top: $(ECO_TOP)/final/trf_top.gds

# PICTURE OF THE TOP'S ECO
# The new wires of the top, from its final DEF, with the changed nets highlighted.
doc/images/trf_top_eco.png: $(ECO_TOP)/final/trf_top.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_LEFS="$(ECO_TOP_LEFS)" ECO_NETS=$(ECO_TOP)/changed_nets.txt \
	  FLOW_IMAGE=$@ openroad -no_init -no_splash -gui -exit scripts/eco_picture.tcl > $(ECO_TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/picture.log; exit 1; }

eco-picture: doc/images/trf_top_eco.png

eco-build: eco-part eco-views eco-top eco-synth

# HAND-OFF OF RELEASE 1.3
# The collection of make handoff, from the ECO's layouts: the top's views again with the new partition
# views, the derated views of both levels, the constraints as the timer writes them back and the
# parasitics, each on the ECO's own extraction with fill.
ECO_PART_VIEW_FILES = $(ECO_PART)/views/trf_part.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_PART)/views/trf_part_$(corner).lib)
ECO_VIEW_VARIABLES = PART_VIEWS=$(ECO_PART)/views

$(ECO)/stamps/parasitics.inputs: $(ECO_TOP)/final/trf_top.gds FORCE
	$(ECO_MAKE) parasitics
	$(call hash_inputs,$@,$(foreach level,trf_part trf_top,$(foreach corner,$(VIEW_CORNERS),$(ECO_PARASITICS)/$(level)/filled/$(corner).spef)),)

# The top's abstract must equal release 1.1's, since the ECO moves no pin, cell or block.
$(ECO_TOP)/views/trf_top.lef: $(ECO)/stamps/parasitics.inputs $(TOP_VIEWS)/trf_top.lef
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner VIEW_SPEF=$(ECO_PARASITICS)/trf_top/filled/$$corner.spef $(ECO_VIEW_VARIABLES) \
	  FLOW_BLOCK=trf_top FLOW_DIR=$(ECO_TOP) FLOW_SDC=constraints/trf_top.func.sdc \
	  $(PNR_RUN) -log $(ECO_TOP)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/abstract_$$corner.log; exit 1; }; \
	done
	$(PYTHON) eco/same_abstract.py $@ $(TOP_VIEWS)/trf_top.lef || { rm -f $@; exit 1; }

# $(call eco_handoff_view_rules,level,folder,corner)
define eco_handoff_view_rules
$2/views/handoff/$1_$3.lib: $(ECO)/stamps/parasitics.inputs
	PYTHON=$$(PYTHON) TRF_CORNER=$3 HANDOFF_SPEF=$(ECO_PARASITICS)/$1/filled/$3.spef $(ECO_VIEW_VARIABLES) FLOW_BLOCK=$1 \
	  FLOW_DIR=$2 FLOW_SDC=constraints/$1.func.sdc \
	  $$(PNR_RUN) -log $2/logs/handoff_view_$3.log flow/stages/handoff_views.tcl > /dev/null \
	  || { tail -20 $2/logs/handoff_view_$3.log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_handoff_view_rules,trf_part,$(ECO_PART),$(corner)))$(eval $(call eco_handoff_view_rules,trf_top,$(ECO_TOP),$(corner))))
ECO_HANDOFF_LIBS = $(foreach level,trf_part trf_top,$(foreach corner,$(VIEW_CORNERS),$(ECO)/$(level)/views/handoff/$(level)_$(corner).lib))

# $(call eco_handoff_sdc,level,mode,corner)
eco_handoff_sdc = TRF_CORNER=$3 $(if $(filter shift,$2),SIGNOFF_MODE=shift) HANDOFF_TOP=$1 \
  HANDOFF_LEFS="$(if $(filter trf_top,$1),$(ECO_TOP_LEFS),$(trf_part_handoff_lefs))" \
  HANDOFF_LIBS="$(if $(filter trf_top,$1),$(call corner_cell_lib,$3) $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$3).lib $(ECO_PART)/views/trf_part_$3.lib,$(call trf_part_handoff_libs,$3))" \
  HANDOFF_NETLIST=$(ECO)/$1/final/$1.v HANDOFF_SDC=constraints/$1.$2.sdc \
  HANDOFF_SPEF=$(ECO_PARASITICS)/$1/filled/$3.spef HANDOFF_OUT=$(HANDOFF)/$1.$2.$3.sdc \
  $(PNR_RUN) -log $(BUILD)/handoff_logs/$1.$2.$3.sdc.log scripts/handoff_sdc.tcl > /dev/null \
  || { tail -5 $(BUILD)/handoff_logs/$1.$2.$3.sdc.log; exit 1; }

ECO_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(ECO_PART)/views/trf_part.lef

eco-handoff: $(ECO_TOP)/views/trf_top.lef $(ECO_HANDOFF_LIBS)
	rm -rf $(HANDOFF) $(BUILD)/handoff_logs
	mkdir -p $(HANDOFF) $(BUILD)/handoff_logs
	cp $(ECO_TOP)/final/trf_top.gds $(ECO_TOP)/final/trf_top.v $(ECO_TOP)/views/trf_top.lef $(HANDOFF)/
	cp $(ECO_PART)/final/trf_part.gds $(ECO_PART)/final/trf_part.v $(ECO_PART_VIEW_FILES) $(HANDOFF)/
	$(foreach library,$(ECO_HANDOFF_LIBS),cp $(library) $(HANDOFF)/$(basename $(notdir $(library)))_derated.lib$(newline))
	cp $(trf_top_SDC_FILES) $(HANDOFF)/
	$(foreach level,trf_part trf_top,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
	  $(call eco_handoff_sdc,$(level),$(mode),$(corner))$(newline))))
	$(foreach level,trf_part trf_top,$(foreach corner,$(VIEW_CORNERS),\
	  cp $(ECO_PARASITICS)/$(level)/filled/$(corner).spef $(HANDOFF)/$(level)_$(corner).spef$(newline)))
	# A trunk share under target is an open item with its figure, and the report goes out as measured.
	$(ECO_MAKE) -k check-trunks > $(HANDOFF)/clock_trunks.txt 2>&1 \
	  || echo "handoff: the clock-trunk report shows a miss, which signoff/pending lists"
	cat $(HANDOFF)/clock_trunks.txt
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files of release 1.3 in $(HANDOFF)"

handoff: eco-handoff

# SIGN-OFF OF THE ECO
# Each level's ECO configuration, the partition first, since the top's levels check reads its report.
eco-signoff: eco-build
	signoff run signoff/trf_part_eco.toml --out $(ECO_SIGNOFF)/trf_part $(SIGNOFF_ARGS)
	signoff run signoff/trf_top_ring.toml --out $(ECO_SIGNOFF)/trf_top $(SIGNOFF_ARGS)

endif

# OWN CHECKS ON THE ECO LAYOUT
# The release's own checks with the ECO's final files, parasitics and sign-off reports in place of the
# release's. The four-state reset and the SRAM pins run on the patched RTL and the ECO's netlists.
ECO_OWN_CHECKS := $(filter-out check-xprop check-sram-pins,$(OWN_CHECKS))

eco-checks: eco-build
	$(ECO_MAKE) parasitics parasitics-bare
	@$(ECO_MAKE) -k $(ECO_OWN_CHECKS) check-masks eco-xprop eco-sram-pins

.PHONY: eco-xprop eco-sram-pins
eco-xprop: $(ECO_SRC)/applied
	$(need_sim)
	@status=0; eco_rtl="$(addprefix --source ,$(ECO_SRC)/rtl/trf_pkg.sv $(filter-out $(ECO_SRC)/rtl/trf_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))))"; \
	$(call xprop,eco_rtl_part,--top trf_part $$eco_rtl --clock clk=7.14 --reset rst_n --watch $(PART_CONTROLS)) || status=1; \
	$(call xprop,eco_rtl_top,--top trf_top $$eco_rtl --clock clk=7.14 --clock pclk=20 --reset rst_n --reset presetn \
	  --watch $(TOP_CONTROLS)) || status=1; \
	$(call xprop,eco_synth_part,--top trf_part --source $(ECO_PART)/synth/trf_part.v --clock clk=7.14 --reset rst_n \
	  --watch $(PART_CONTROLS)) || status=1; \
	$(call xprop,eco_synth_top,--top trf_top --source $(ECO_TOP)/synth/trf_top.v --source $(ECO_PART)/synth/trf_part.v \
	  --clock clk=7.14 --clock pclk=20 --reset rst_n --reset presetn --watch $(TOP_CONTROLS)) || status=1; \
	exit $$status

eco-sram-pins: $(ECO_SRC)/applied
	$(need_sim)
	@$(PYTHON) scripts/sram_pins.py --run "$(SIM_BENCH)" --name eco_sram_pins --work $(ECO_CHECKS)/sram_pins \
	  --rtl $(ECO_SRC)/rtl --cases tests/cases/eco --test corereset --test registers

# MASKS AGAINST THE RELEASES
# Layer by layer and datatype by datatype: every base layer unchanged, and the metal and via layers that
# differ are the changed masks, all within the ECO's layer set. Each level is compared with release 1.1,
# and the top also with release 1.2.
check-masks:
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(PYTHON_EXE) scripts/mask_compare.py --before $(PART)/final/trf_part.gds --after $(ECO_PART)/final/trf_part.gds \
	  --top trf_part --allow $(ECO_MASKS) --report $(ECO_CHECKS)/masks_trf_part.txt || status=1; \
	$(PYTHON_EXE) scripts/mask_compare.py --before $(TOP)/final/trf_top.gds --after $(ECO_TOP)/final/trf_top.gds \
	  --top trf_top --allow $(ECO_MASKS) --report $(ECO_CHECKS)/masks_trf_top.txt || status=1; \
	$(PYTHON_EXE) scripts/mask_compare.py --before $(ECO_BASE_12)/trf_top.gds --after $(ECO_TOP)/final/trf_top.gds \
	  --top trf_top --allow $(ECO_MASKS) --report $(ECO_CHECKS)/masks_trf_top_1.2.txt || status=1; \
	exit $$status
