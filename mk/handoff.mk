# HAND-OFF
# Views of the routed top, then every file that chip integration takes, collected in one folder.

HANDOFF = $(BUILD)/handoff
TOP_VIEWS = $(TOP)/views
PART_VIEW_FILES = $(PART_VIEWS)/trf_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/trf_part_$(corner).lib)
PART_HANDOFF_LIBS = $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/handoff/trf_part_$(corner).lib)
TOP_HANDOFF_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/handoff/trf_top_$(corner).lib)

.PHONY: handoff handoff-1.1 top-views handoff-views handoff-readback handoff-checksums

# TOP VIEWS
# One session a corner, from the constraints without port drivers, as for the partition.
$(TOP)/stamps/views.inputs: $(TOP)/6_1_eco.odb $(PART)/views/trf_part.lef $(PARASITICS)/trf_top/filled/slow.spef FORCE
	$(call hash_inputs,$@,$(TOP)/6_1_eco.odb $(PART_VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(PARASITICS)/trf_top/filled/$(corner).spef) $(trf_top_SDC_FILES) $(FLOW_SCRIPTS) $(trf_top_BLOCK) flow/stages/abstract.tcl,$(VIEW_CORNERS) $(TOOLS_SEEN))

$(TOP_VIEWS)/trf_top.lef: $(TOP)/stamps/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner VIEW_SPEF=$(PARASITICS)/trf_top/filled/$$corner.spef \
	  FLOW_BLOCK=trf_top FLOW_DIR=$(TOP) FLOW_SDC=constraints/trf_top.func.sdc \
	  $(PNR_RUN) -log $(TOP)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	done

top-views: $(TOP_VIEWS)/trf_top.lef

# HAND-OFF CONSTRAINTS
# The project's constraints source a procedure of the sign-off installation for the mean clock arrival.
# Integration gets them as the timer writes them back, once they have been applied to the extracted
# layout, so that every port budget names its reference register. The derates differ by corner, so
# each corner has a file of its own.
corner_cells_slow = slow_1p08V_125C
corner_cells_typ = typ_1p20V_25C
corner_cells_fast = fast_1p32V_m40C
corner_memories_slow = slow_1p08V_125C
corner_memories_typ = typ_1p20V_25C
corner_memories_fast = fast_1p32V_m55C
corner_cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner_cells_$1).lib
trf_part_handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
trf_top_handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(PART_VIEWS)/trf_part.lef
trf_part_handoff_libs = $(call corner_cell_lib,$1) $(SRAM_DIR)/lib/$(SRAM_64)_$(corner_memories_$1).lib \
  $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$1).lib
trf_top_handoff_libs = $(call corner_cell_lib,$1) $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$1).lib \
  $(PART_VIEWS)/trf_part_$1.lib

# HAND-OFF VIEWS
# The derated Liberty views that stand for a level as one cell, on the level's own extraction with fill at
# the corner, one session a corner. The top's session reads the partition's flow views, as the top's own
# flow does.
handoff_spef = $(PARASITICS)/$1/filled/$2.spef

define handoff_view_rules
$(BUILD)/$1/stamps/handoff_view_$2.inputs: $(BUILD)/$1/6_1_eco.odb $(PARASITICS)/$1/filled/slow.spef FORCE
	$$(call hash_inputs,$$@,$(BUILD)/$1/6_1_eco.odb $(call handoff_spef,$1,$2) $$($1_SDC_FILES) $$(FLOW_SCRIPTS) $$($1_BLOCK) flow/stages/handoff_views.tcl scripts/derate_views.py $(if $(filter trf_top,$1),$$(PART_VIEW_FILES)),$$(TOOLS_SEEN))

$(BUILD)/$1/views/handoff/$1_$2.lib: $(BUILD)/$1/stamps/handoff_view_$2.inputs
	PYTHON=$$(PYTHON) TRF_CORNER=$2 HANDOFF_SPEF=$(call handoff_spef,$1,$2) FLOW_BLOCK=$1 FLOW_DIR=$(BUILD)/$1 FLOW_SDC=constraints/$1.func.sdc \
	  $$(PNR_RUN) -log $(BUILD)/$1/logs/handoff_view_$2.log flow/stages/handoff_views.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$1/logs/handoff_view_$2.log; exit 1; }
endef

$(foreach level,trf_part trf_top,$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view_rules,$(level),$(corner)))))

handoff-views: $(PART_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS)

define newline


endef

# $(call handoff_sdc,level,mode,corner)
handoff_sdc = TRF_CORNER=$3 $(if $(filter shift,$2),SIGNOFF_MODE=shift) HANDOFF_TOP=$1 \
  HANDOFF_LEFS="$($1_handoff_lefs)" HANDOFF_LIBS="$(call $1_handoff_libs,$3)" \
  HANDOFF_NETLIST=$(BUILD)/$1/final/$1.v HANDOFF_SDC=constraints/$1.$2.sdc \
  HANDOFF_SPEF=$(call handoff_spef,$1,$3) HANDOFF_OUT=$(HANDOFF)/$1.$2.$3.sdc \
  $(PNR_RUN) -log $(BUILD)/handoff_logs/$1.$2.$3.sdc.log scripts/handoff_sdc.tcl > /dev/null \
  || { tail -5 $(BUILD)/handoff_logs/$1.$2.$3.sdc.log; exit 1; }

# COLLECTION
# The parasitics are each level's own extraction with fill (make parasitics), which sign-off's extraction
# would give only without fill. The partition's flow views go with the top's netlist and constraints,
# which derate them. The derated views (*_derated.lib) stand for a level as one cell, and carry the
# derates in their arcs.
# The release 1.1 collection. make handoff collects release 1.2 (mk/eco.mk) in the same folder.
handoff-1.1: $(PART)/final/trf_part.gds $(PART)/views/trf_part.lef $(TOP)/final/trf_top.gds $(TOP_VIEWS)/trf_top.lef \
  $(PART_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS) $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/filled/slow.spef)
	rm -rf $(HANDOFF) $(BUILD)/handoff_logs
	mkdir -p $(HANDOFF) $(BUILD)/handoff_logs
	cp $(TOP)/final/trf_top.gds $(TOP)/final/trf_top.v $(TOP_VIEWS)/trf_top.lef $(HANDOFF)/
	cp $(PART)/final/trf_part.gds $(PART)/final/trf_part.v $(PART_VIEW_FILES) $(HANDOFF)/
	$(foreach library,$(PART_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS),\
	  cp $(library) $(HANDOFF)/$(basename $(notdir $(library)))_derated.lib$(newline))
	cp $(trf_top_SDC_FILES) $(HANDOFF)/
	$(foreach level,trf_part trf_top,$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),\
	  $(call handoff_sdc,$(level),$(mode),$(corner))$(newline))))
	$(foreach level,trf_part trf_top,$(foreach corner,$(VIEW_CORNERS),\
	  cp $(call handoff_spef,$(level),$(corner)) $(HANDOFF)/$(level)_$(corner).spef$(newline)))
	# A trunk share under target is an open item with its figure, and the report goes out as measured.
	$(MAKE) --no-print-directory -k check-trunks > $(HANDOFF)/clock_trunks.txt 2>&1 \
	  || echo "handoff: the clock-trunk report shows a miss, which signoff/pending lists"
	cat $(HANDOFF)/clock_trunks.txt
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# READ-BACK
# Every view of the collection read once more in a fresh session of the open timer, as integration would:
# the partition as a Liberty cell inside the top's netlist with the top's constraints and parasitics, each
# level's netlist with its own constraints and parasitics, each level's abstract and derated Liberty
# alone, and the layouts in the layout viewer.
READBACK = $(HANDOFF)/readback.txt
READBACK_RUN = openroad -no_init -no_splash -threads 1 -exit
readback_cells = $(call corner_cell_lib,$1) $(SRAM_DIR)/lib/$(SRAM_256)_$(corner_memories_$1).lib

# $(call readback,label,variables)
readback = { env READBACK_LABEL=$1 $2 $(READBACK_RUN) scripts/readback_timing.tcl > $(BUILD)/handoff_logs/readback_$1.log 2>&1 \
  && grep '^readback ' $(BUILD)/handoff_logs/readback_$1.log; } \
  || { echo "readback $1 FAIL see $(BUILD)/handoff_logs/readback_$1.log"; status=1; }

handoff-readback:
	@test -s $(HANDOFF)/SHA256SUMS || { echo "handoff-readback: run 'make handoff' first"; exit 1; }
	@cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS || { echo "handoff-readback: the collection differs from SHA256SUMS"; exit 1; }
	@mkdir -p $(BUILD)/handoff_logs
	@status=0; { \
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call readback,trf_part_in_top_func_$(corner),READBACK_CELL=trf_part READBACK_TOP=trf_top \
	    READBACK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(HANDOFF)/trf_part.lef" \
	    READBACK_LIBS="$(call readback_cells,$(corner)) $(HANDOFF)/trf_part_$(corner).lib" \
	    READBACK_NETLIST=$(HANDOFF)/trf_top.v READBACK_SDC=$(HANDOFF)/trf_top.func.$(corner).sdc \
	    READBACK_SPEF=$(HANDOFF)/trf_top_$(corner).spef); \
	  $(call readback,trf_top_shift_$(corner),READBACK_TOP=trf_top \
	    READBACK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(HANDOFF)/trf_part.lef" \
	    READBACK_LIBS="$(call readback_cells,$(corner)) $(HANDOFF)/trf_part_$(corner).lib" \
	    READBACK_NETLIST=$(HANDOFF)/trf_top.v READBACK_SDC=$(HANDOFF)/trf_top.shift.$(corner).sdc \
	    READBACK_SPEF=$(HANDOFF)/trf_top_$(corner).spef); \
	  $(foreach mode,func shift,\
	    $(call readback,trf_part_$(mode)_$(corner),READBACK_TOP=trf_part \
	      READBACK_LEFS="$(trf_part_handoff_lefs)" READBACK_LIBS="$(call trf_part_handoff_libs,$(corner))" \
	      READBACK_NETLIST=$(HANDOFF)/trf_part.v READBACK_SDC=$(HANDOFF)/trf_part.$(mode).$(corner).sdc \
	      READBACK_SPEF=$(HANDOFF)/trf_part_$(corner).spef);) \
	  $(foreach level,trf_part trf_top,\
	    $(call readback,$(level)_views_$(corner),READBACK_CELL=$(level) \
	      READBACK_LEFS="$(TECH_LEF) $(CELL_LEF) $(HANDOFF)/$(level).lef" READBACK_LIBS=$(HANDOFF)/$(level)_$(corner)_derated.lib);)) \
	$(PYTHON_EXE) scripts/readback_gds.py --gds trf_part=$(HANDOFF)/trf_part.gds --gds trf_top=$(HANDOFF)/trf_top.gds \
	  || status=1; \
	echo "readback not read: the clock-trunk report and the project's own constraints, which source the sign-off installation"; \
	} > $(READBACK); cat $(READBACK); exit $$status

# RELEASE CHECKSUMS
# The collection's checksum list, copied into the documents of a release with a line that says where it
# came from. Run on the release build after 'make handoff'.
RELEASE ?= 1.2
handoff-checksums:
	@test -s $(HANDOFF)/SHA256SUMS || { echo "handoff-checksums: run 'make handoff' first"; exit 1; }
	{ echo "# build/handoff/SHA256SUMS of the release $(RELEASE) run, copied by make handoff-checksums"; \
	  cat $(HANDOFF)/SHA256SUMS; } > doc/handoff-$(RELEASE).sha256
