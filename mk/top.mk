# baobab_tg top level: the partition's hand-off views, then the top's stages
# make views | top-synth | top-floorplan | top-gpl | top-place

TOP := baobab_tg
PARTITION := edge_channel
PARTITION_VIEWS := build/$(PARTITION)/views
# The routed partition with its extraction. A placed or tree database
# (3_place, 4_cts) lets the top start earlier, as an estimate.
ABSTRACT_SOURCE ?= 6_final
PARTITION_LEF := $(PARTITION_VIEWS)/$(PARTITION).lef
PARTITION_LIBS := $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)
ABSTRACT_INPUTS := build/$(PARTITION)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/common.tcl flow/design.tcl \
    flow/kit/kit.tcl flow/kit/rc.tcl blocks/$(PARTITION)/setup.tcl $(wildcard constraints/$(PARTITION)/*.sdc)
ABSTRACT_RUN = mkdir -p $(PARTITION_VIEWS)/logs && BLOCK=$(PARTITION) CORNER=$(1) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
    $(OPENROAD) -log $(PARTITION_VIEWS)/logs/abstract_$(1).log flow/abstract.tcl > /dev/null

.PHONY: views
views: $(PARTITION_LEF) $(PARTITION_LIBS)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The slow session writes the LEF abstract too.
$(PARTITION_LEF) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib &: $(ABSTRACT_INPUTS)
	$(call ABSTRACT_RUN,slow)

$(PARTITION_VIEWS)/$(PARTITION)_typ.lib: $(ABSTRACT_INPUTS)
	$(call ABSTRACT_RUN,typ)

$(PARTITION_VIEWS)/$(PARTITION)_fast.lib: $(ABSTRACT_INPUTS)
	$(call ABSTRACT_RUN,fast)

# The top's stages run through the block rules. Every stage from the
# floorplan on reads the partition's views, and the tree its mean insertion
# delay, which the view's session writes beside it.
TOP_BUILD := build/$(TOP)
TOP_STAGES := 2_floorplan 3_1_gpl 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
$(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage).odb): $(PARTITION_LEF) $(PARTITION_LIBS)

.PHONY: top-synth top-floorplan top-gpl top-place
top-synth:
	$(MAKE) synth BLOCK=$(TOP)

top-floorplan: views
	$(MAKE) floorplan BLOCK=$(TOP)

top-gpl: views
	$(MAKE) gpl BLOCK=$(TOP)

top-place: views
	$(MAKE) place BLOCK=$(TOP)
