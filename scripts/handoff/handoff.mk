# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)
HANDOFF_LEVEL_NAMES := sma_lane sma_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist

# Views come from a build whose levels are made to GDS first. With HANDOFF_AS_BUILT=1 they are
# taken from BUILD as it stands, for a build folder that must not be remade.
ifeq ($(HANDOFF_AS_BUILT),1)
HANDOFF_LEVELS :=
else
HANDOFF_LEVELS := $(LANE_DIR)/final.gds $(TOP_DIR)/final.gds $(LANE_DIR)/sma_lane.lef
endif

# Build folder of a level, from a file name such as sma_lane_slow
handoff_source = $(if $(filter sma_lane%,$(1)),$(LANE_DIR),$(TOP_DIR))

# Run one step, keeping its log
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs $(dir $@)
	@echo "== handoff $(1)"
	@$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

HANDOFF_TOP_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/sma_top_$(corner).lib)
HANDOFF_TOP_EARLY_VIEWS := $(HANDOFF_TOP_VIEWS:.lib=_min.lib)
HANDOFF_FILES := \
	$(foreach level,$(HANDOFF_LEVEL_NAMES),\
		$(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef $(HANDOFF_DIR)/netlist/$(level).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc)) \
	$(HANDOFF_TOP_EARLY_VIEWS)
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports/views.txt $(HANDOFF_DIR)/reports/port_slack_slow.txt

.PHONY: handoff handoff-views handoff-sources handoff-checks

handoff: $(HANDOFF_DIR)/MANIFEST
	@echo "hand-off views in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_FILES)

handoff-checks: $(HANDOFF_REPORTS)

# Stop at once where the build lacks a level's final files
handoff-sources:
	@for file in $(foreach dir,$(LANE_DIR) $(TOP_DIR),$(dir)/final.gds $(dir)/final.odb $(dir)/final.v $(dir)/final.spef) \
		$(LANE_DIR)/sma_lane.lef; do \
		[ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_REPORTS) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD) $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%) \
		$(HANDOFF_REPORTS:$(HANDOFF_DIR)/%=%)

# Layout, netlists and parasitics as the flow's final stage wrote them
# The kit has one set of extraction rules, so the final stage's one SPEF is each corner's extraction.
$(HANDOFF_DIR)/gds/%.gds: $(HANDOFF_LEVELS) | handoff-sources
	@mkdir -p $(dir $@)
	cp $(call handoff_source,$*)/final.gds $@

$(HANDOFF_DIR)/netlist/%.v: $(HANDOFF_LEVELS) | handoff-sources
	@mkdir -p $(dir $@)
	cp $(call handoff_source,$*)/final.v $@

$(HANDOFF_DIR)/spef/%.spef: $(HANDOFF_LEVELS) | handoff-sources
	@mkdir -p $(dir $@)
	cp $(call handoff_source,$*)/final.spef $@

# Abstracts: the lane's own, which the top reads a copy of, and the top's for the chip
$(HANDOFF_DIR)/lef/sma_lane.lef: $(HANDOFF_LEVELS) | handoff-sources
	@mkdir -p $(dir $@)
	cp $(LANE_DIR)/sma_lane.lef $@

$(HANDOFF_DIR)/lef/sma_top.lef: $(HANDOFF_LEVELS) scripts/handoff/abstract.tcl | handoff-sources
	$(call handoff_step,abstract_sma_top,env BUILD_DIR=$(TOP_DIR) OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl)

# Constraints by mode, with their sourced files in place and each port budget's reference register named
HANDOFF_LANE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/sma_lane_$(corner).lib)

$(HANDOFF_DIR)/sdc/sma_lane_%.sdc: constraints/sma_lane/%.sdc constraints/sma_lane/timing.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/sma_lane_$(corner).spef) \
		scripts/handoff/constraints.tcl $(HANDOFF_LEVELS) | handoff-sources
	$(call handoff_step,sdc_sma_lane_$*,env LEVEL=lane MODE=$* BUILD_DIR=$(LANE_DIR) SPEF_PREFIX=$(HANDOFF_DIR)/spef/sma_lane \
		OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl)

$(HANDOFF_DIR)/sdc/sma_top_%.sdc: constraints/sma_top/%.sdc constraints/sma_top/timing.sdc $(HANDOFF_LANE_VIEWS) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/sma_top_$(corner).spef) \
		scripts/handoff/constraints.tcl $(HANDOFF_LEVELS) | handoff-sources
	$(call handoff_step,sdc_sma_top_$*,env LEVEL=top MODE=$* BUILD_DIR=$(TOP_DIR) LANE_DIR=$(HANDOFF_DIR)/lib \
		SPEF_PREFIX=$(HANDOFF_DIR)/spef/sma_top OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/constraints.tcl)

# Timing views, one corner a session, from the functional constraints without the driving cell
$(HANDOFF_DIR)/lib/sma_lane_%.lib: $(HANDOFF_DIR)/sdc/sma_lane_func.sdc $(HANDOFF_DIR)/spef/sma_lane_%.spef \
		scripts/handoff/timing_view.tcl $(HANDOFF_LEVELS) | handoff-sources
	$(call handoff_step,lib_sma_lane_$*,env LEVEL=lane CORNER=$* BUILD_DIR=$(LANE_DIR) SPEF=$(HANDOFF_DIR)/spef/sma_lane_$*.spef \
		SDC=$< WORK_DIR=$(HANDOFF_WORK) OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/timing_view.tcl)

# The top has a late and an early view, both with its OCV, written in one session
$(HANDOFF_TOP_VIEWS): $(HANDOFF_DIR)/lib/sma_top_%.lib: $(HANDOFF_DIR)/sdc/sma_top_func.sdc $(HANDOFF_DIR)/spef/sma_top_%.spef \
		$(HANDOFF_DIR)/lib/sma_lane_%.lib scripts/handoff/timing_view.tcl scripts/handoff/ocv_view.py $(HANDOFF_LEVELS) | handoff-sources
	$(call handoff_step,lib_sma_top_$*,env LEVEL=top CORNER=$* BUILD_DIR=$(TOP_DIR) LANE_DIR=$(HANDOFF_DIR)/lib \
		SPEF=$(HANDOFF_DIR)/spef/sma_top_$*.spef SDC=$< WORK_DIR=$(HANDOFF_WORK) OUTPUT=$@ \
		MIN_OUTPUT=$(HANDOFF_DIR)/lib/sma_top_$*_min.lib $(HANDOFF_OPENROAD) scripts/handoff/timing_view.tcl)

$(HANDOFF_TOP_EARLY_VIEWS): $(HANDOFF_DIR)/lib/sma_top_%_min.lib: $(HANDOFF_DIR)/lib/sma_top_%.lib
	@test -f $@ || { echo "handoff: $@ is missing"; exit 1; }

# Load checks
$(HANDOFF_DIR)/reports/views.txt: $(HANDOFF_FILES) scripts/handoff/check_views.sh scripts/handoff/check_views.tcl \
		scripts/handoff/check_constraints.tcl scripts/handoff/check_gds.py scripts/handoff/socket.py signoff/sma_top_bumps.toml
	@mkdir -p $(dir $@)
	env FLOW_HOME=$(FLOW_HOME) bash scripts/handoff/check_views.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/checks > $@.part || \
		{ cat $@.part; exit 1; }
	@cat $@.part
	@mv $@.part $@

# Port slack of the top's SS view against the top's own timing at SS
HANDOFF_SLACK = $(HANDOFF_WORK)/port_slack

$(HANDOFF_SLACK)/layout_slow.tsv: $(HANDOFF_FILES) scripts/handoff/port_slack.tcl
	@mkdir -p $(dir $@)
	@echo "== handoff port slack of the top's own timing"
	env SOURCE=layout CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_SLACK) OUTPUT=$@ \
		SDC_OUTPUT=$(HANDOFF_SLACK)/layout_slow.sdc REFERENCE_OUTPUT=$(HANDOFF_SLACK)/references_slow.tsv \
		$(HANDOFF_OPENROAD) scripts/handoff/port_slack.tcl > $(HANDOFF_SLACK)/layout_slow.log 2>&1 || \
		{ tail -30 $(HANDOFF_SLACK)/layout_slow.log; exit 1; }

$(HANDOFF_SLACK)/socket_slow.sdc: $(HANDOFF_SLACK)/layout_slow.tsv scripts/handoff/view_constraints.py
	python3 scripts/handoff/view_constraints.py --sdc $(HANDOFF_SLACK)/layout_slow.sdc \
		--references $(HANDOFF_SLACK)/references_slow.tsv --output $@

$(HANDOFF_DIR)/reports/port_slack_slow.txt: $(HANDOFF_SLACK)/socket_slow.sdc \
		scripts/handoff/compare_port_slack.sh scripts/handoff/compare_port_slack.py
	@mkdir -p $(dir $@)
	env HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_SLACK) THREADS=$(TOP_THREADS) \
		bash scripts/handoff/compare_port_slack.sh $(HANDOFF_DIR)/lib/sma_top_slow.lib $(HANDOFF_DIR)/lib/sma_top_slow_min.lib \
		view_slow > $@.part || \
		{ cat $@.part; exit 1; }
	@cat $@.part
	@mv $@.part $@
