# PARASITICS
# Each level's final DEF extracted as sign-off extracts it, once with its fill as grounded metal and once
# without fill, at the slow, typ and fast corners. The top reads the partitions' and SRAMs' abstracts.
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
# $(call own_spef,level,filled|bare,corner)
own_spef = $(PARASITICS)/$1/$2/$3.spef
trf_part_PARASITICS_DEF ?= $(PART)/final/trf_part.def
trf_top_PARASITICS_DEF ?= $(TOP)/final/trf_top.def
trf_part_PARASITICS_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
trf_top_PARASITICS_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(SRAM_256).lef $(PART_VIEWS)/trf_part.lef

# The final stage writes the DEF beside the GDS.
$(PART)/final/trf_part.def: $(PART)/final/trf_part.gds ;
$(TOP)/final/trf_top.def: $(TOP)/final/trf_top.gds ;

# $(call parasitics_rules,level,folder,fill)
define parasitics_rules
$(PARASITICS)/$1/$2/stamp.inputs: $$($1_PARASITICS_DEF) FORCE
	$$(call hash_inputs,$$@,$$($1_PARASITICS_DEF) $$($1_PARASITICS_LEFS) $(RCX_RULES) scripts/filled_parasitics.tcl,$3 $$(TOOLS_SEEN))

$(PARASITICS)/$1/$2/slow.spef: $(PARASITICS)/$1/$2/stamp.inputs
	PARASITICS_LEFS="$$($1_PARASITICS_LEFS)" PARASITICS_DEF=$$($1_PARASITICS_DEF) PARASITICS_RULES=$(RCX_RULES) \
	  PARASITICS_FILL=$3 PARASITICS_OUT=$(PARASITICS)/$1/$2 \
	  $$(EXTRACT_RUN) scripts/filled_parasitics.tcl > $(PARASITICS)/$1/$2/extract.log 2>&1 \
	  || { tail -20 $(PARASITICS)/$1/$2/extract.log; exit 1; }
	grep '^filled_parasitics:' $(PARASITICS)/$1/$2/extract.log

$(PARASITICS)/$1/$2/typ.spef $(PARASITICS)/$1/$2/fast.spef: $(PARASITICS)/$1/$2/slow.spef
endef

$(foreach level,trf_part trf_top,$(eval $(call parasitics_rules,$(level),filled,1))$(eval $(call parasitics_rules,$(level),bare,0)))

.PHONY: parasitics parasitics-bare
parasitics: $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/filled/slow.spef)
parasitics-bare: $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/bare/slow.spef)

# FILL AGAINST WIRES
# Each level's slow extraction with fill against the one without, net by net.
.PHONY: check-fill-capacitance
check-fill-capacitance: $(foreach level,trf_part trf_top,$(PARASITICS)/$(level)/filled/slow.spef $(PARASITICS)/$(level)/bare/slow.spef)
	@$(PYTHON) scripts/fill_capacitance.py --name fill_capacitance_part --bare $(PARASITICS)/trf_part/bare/slow.spef \
	  --filled $(PARASITICS)/trf_part/filled/slow.spef; part=$$?; \
	$(PYTHON) scripts/fill_capacitance.py --name fill_capacitance_top --bare $(PARASITICS)/trf_top/bare/slow.spef \
	  --filled $(PARASITICS)/trf_top/filled/slow.spef; exit $$(( part || $$? ))

# FILL OVERLAPS
# Fill shapes that touch a wire, via, pin or cell shape of their layer, in each level's DEF as extracted.
.PHONY: check-fill-overlap
check-fill-overlap:
	@$(PYTHON) scripts/fill_overlaps.py --name fill_overlap_part --def $(trf_part_PARASITICS_DEF) \
	  $(addprefix --lef ,$(trf_part_PARASITICS_LEFS)); part=$$?; \
	$(PYTHON) scripts/fill_overlaps.py --name fill_overlap_top --def $(trf_top_PARASITICS_DEF) \
	  $(addprefix --lef ,$(trf_top_PARASITICS_LEFS)); exit $$(( part || $$? ))
