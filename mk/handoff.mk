# HAND-OFF
# Views of the routed top, then every file that chip integration takes, collected in one folder.

HANDOFF = $(BUILD)/handoff
TOP_VIEWS = $(TOP)/views
PART_VIEW_FILES = $(PART_VIEWS)/trf_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/trf_part_$(corner).lib)
SPEF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff top-views

# TOP VIEWS
# One session a corner, from the constraints without port drivers, as for the partition.
$(TOP)/stamps/views.inputs: $(TOP)/6_1_eco.odb $(PART)/views/trf_part.lef FORCE
	$(call hash_inputs,$@,$(TOP)/6_1_eco.odb $(PART_VIEW_FILES) $(trf_top_SDC_FILES) $(FLOW_SCRIPTS) $(trf_top_BLOCK) flow/stages/abstract.tcl,$(VIEW_CORNERS) $(TOOLS_SEEN))

$(TOP_VIEWS)/trf_top.lef: $(TOP)/stamps/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  TRF_CORNER=$$corner FLOW_BLOCK=trf_top FLOW_DIR=$(TOP) FLOW_SDC=constraints/trf_top.func.sdc \
	  $(PNR_RUN) -log $(TOP)/logs/abstract_$$corner.log flow/stages/abstract.tcl > /dev/null \
	  || { tail -20 $(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	done

top-views: $(TOP_VIEWS)/trf_top.lef

# COLLECTION
# The parasitics come from the last whole sign-off run of each level, which make does not start. They must
# be there and newer than the final layout they were extracted from.
handoff: $(PART)/final/trf_part.gds $(PART)/views/trf_part.lef $(TOP)/final/trf_top.gds $(TOP_VIEWS)/trf_top.lef
	@for level in trf_part trf_top; do \
	  for corner in $(SPEF_CORNERS); do \
	    spef=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef; \
	    if [ ! -s $$spef ]; then \
	      echo "handoff: $$spef is missing; run 'signoff run signoff/$$level.toml' first"; exit 1; \
	    fi; \
	    if [ $$spef -ot $(BUILD)/$$level/final/$$level.def ]; then \
	      echo "handoff: $$spef is older than $(BUILD)/$$level/final/$$level.def; run 'signoff run signoff/$$level.toml' again"; exit 1; \
	    fi; \
	  done; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final/trf_top.gds $(TOP)/final/trf_top.v $(TOP_VIEWS)/trf_top.lef $(HANDOFF)/
	cp $(PART)/final/trf_part.gds $(PART)/final/trf_part.v $(PART_VIEW_FILES) $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/trf_top_$(corner).lib) $(HANDOFF)/
	cp $(trf_top_SDC_FILES) $(HANDOFF)/
	for level in trf_part trf_top; do \
	  for corner in $(SPEF_CORNERS); do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef $(HANDOFF)/$${level}_$${corner%%_*}.spef; \
	  done; \
	done
	# A trunk share under target is an open item with its figure, and the report goes out as measured.
	$(MAKE) --no-print-directory -k check-trunks > $(HANDOFF)/clock_trunks.txt 2>&1 \
	  || echo "handoff: the clock-trunk report shows a miss, which signoff/pending lists"
	cat $(HANDOFF)/clock_trunks.txt
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"
