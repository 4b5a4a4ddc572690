# Caisson-SMA implementation

THREADS ?= 8
BUILD ?= build
LANE_DIR := $(BUILD)/sma_lane
TOP_DIR := $(BUILD)/sma_top

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

RTL_COMMON := rtl/sma_pkg.sv $(sort $(wildcard rtl/common/*.sv))
LANE_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

LANE_SDC := $(wildcard constraints/sma_lane/*.sdc)
TOP_SDC := $(wildcard constraints/sma_top/*.sdc)
FLOW_COMMON := flow/platform.tcl

# Keep a netlist's date when synthesis writes the same netlist again, so that a change that
# does not reach a level's logic, such as a top constant in the package, rebuilds nothing below
define keep_unchanged
	@if [ -f $(1).previous ] && cmp -s $(1) $(1).previous; then touch -r $(1).previous $(1); \
		echo "$(1) is unchanged"; fi
	@rm -f $(1).previous
endef

define save_previous
	@if [ -f $(1) ]; then cp -p $(1) $(1).previous; fi
endef

# Run one stage, keeping its log, run time and peak memory
define run_stage
	@mkdir -p $(1)/logs
	@echo "== $(2) $(notdir $(1))"
	@/usr/bin/time -f "stage $(2): %e s elapsed, %M kB peak" -o $(1)/logs/$(2).time \
		$(3) > $(1)/logs/$(2).log 2>&1 || { tail -30 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time
endef

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -c

.PHONY: all place lane-synth lane-floorplan lane-pdn lane-place lane-abstract \
	top-synth top-floorplan top-pdn top-place lane-global-place check-floorplan clean-lane clean-top

all: place

place: lane-place top-place

# Lane

lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-pdn: $(LANE_DIR)/pdn.odb
lane-place: $(LANE_DIR)/place.odb
# The top reads views of the final lane; CI, which places alone, writes them from the placed lane.
LANE_VIEW_STAGE ?= final
LANE_VIEWS := $(LANE_DIR)/sma_lane.lef $(foreach corner,slow fast typical,$(LANE_DIR)/sma_lane_$(corner).lib)
lane-abstract: $(LANE_VIEWS)

$(LANE_DIR)/synth.v: flow/synth_lane.tcl flow/synth_map.tcl flow/settings_lane.tcl $(LANE_RTL)
	$(call save_previous,$@)
	$(call run_stage,$(LANE_DIR),synth,env LEVEL=lane BUILD_DIR=$(LANE_DIR) RTL_FILES="$(LANE_RTL)" $(YOSYS) flow/synth_lane.tcl)
	$(call keep_unchanged,$@)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v flow/floorplan.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC)
	$(call run_stage,$(LANE_DIR),floorplan,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/floorplan.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb flow/pdn.tcl
	$(call run_stage,$(LANE_DIR),pdn,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/pdn.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl
	$(call run_stage,$(LANE_DIR),place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/place.tcl)

# Take the lane through global placement alone, for CI
lane-global-place: $(LANE_DIR)/pdn.odb
	$(call run_stage,$(LANE_DIR),global_place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) PLACE_STOP=global $(OPENROAD) flow/place.tcl)

$(LANE_DIR)/sma_lane.lef: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb flow/abstract.tcl
	$(call run_stage,$(LANE_DIR),abstract_lef,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=lef VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/abstract.tcl)

# Write each timing view in a session of its own, so that the fast view keeps its own clock-to-output
$(LANE_DIR)/sma_lane_%.lib: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb flow/abstract.tcl
	$(call run_stage,$(LANE_DIR),abstract_$*,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=$* VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD) flow/abstract.tcl)

# Top

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.v: flow/synth_top.tcl flow/synth_map.tcl flow/settings_top.tcl $(TOP_RTL)
	$(call save_previous,$@)
	$(call run_stage,$(TOP_DIR),synth,env LEVEL=top BUILD_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth_top.tcl)
	$(call keep_unchanged,$@)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(LANE_VIEWS) flow/lane_abstract_copy.tcl \
		flow/floorplan.tcl flow/settings_top.tcl $(FLOW_COMMON) $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),floorplan,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/floorplan.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/pdn.tcl
	$(call run_stage,$(TOP_DIR),pdn,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/pdn.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb flow/place.tcl flow/place_regions.tcl flow/scan_swap.tcl rtl/sma_pkg.sv
	$(call run_stage,$(TOP_DIR),place,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/place.tcl)

# Checks

CHECK_LEVELS ?= lane top

CHECK_LANE_DB ?= $(LANE_DIR)/place.odb
CHECK_TOP_DB ?= $(TOP_DIR)/place.odb

check-floorplan:
	env LEVELS="$(CHECK_LEVELS)" LANE_DB=$(CHECK_LANE_DB) TOP_DB=$(CHECK_TOP_DB) \
		openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

clean-lane:
	rm -rf $(LANE_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# Continuous integration
# The function checks and the flow run side by side: make -j2 ci.

SIGNOFF_CORES ?= 4
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-flow

ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff lock
	python3 model/test_model.py
	bash tests/unit/run_count_limit.sh
	signoff run signoff/sma_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/top_function
	signoff run signoff/sma_lane.toml --only lock,design -j 1 --out $(CI_DIR)/lane_design

ci-flow:
	$(MAKE) lane-global-place
	signoff run signoff/sma_lane.toml --early $(LANE_DIR)/global_place.odb -j 2 --out $(CI_DIR)/lane_early
	$(MAKE) LANE_VIEW_STAGE=place lane-place lane-scan-shift lane-abstract top-place
	signoff run signoff/sma_top.toml --early $(TOP_DIR)/place.odb -j 2 --out $(CI_DIR)/top_early
	$(MAKE) check-floorplan CHECK_LANE_DB=$(LANE_DIR)/scan.odb

# Lane clock tree, routing and GDS

.PHONY: lane-cts lane-route lane-eco lane-final lane-gds

lane-cts: $(LANE_DIR)/cts.odb
lane-route: $(LANE_DIR)/route.odb
lane-eco: $(LANE_DIR)/eco.odb
lane-final: $(LANE_DIR)/final.odb
lane-gds: $(LANE_DIR)/final.gds

$(LANE_DIR)/cts_tree.odb: $(LANE_DIR)/scan.odb flow/cts.tcl flow/cts_lane.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC)
	$(call run_stage,$(LANE_DIR),cts,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/cts.tcl)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts_tree.odb flow/cts_repair.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC)
	$(call run_stage,$(LANE_DIR),cts_repair,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/cts_repair.tcl)

$(LANE_DIR)/route.odb: $(LANE_DIR)/cts.odb flow/route.tcl flow/settings_lane.tcl
	$(call run_stage,$(LANE_DIR),route,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/route.tcl)

# Close the last violations on the routed lane with sign-off's parasitics
# Sign-off extracts the routed lane first, in a session of its own, because extracting in the
# ECO's session leaves wires that the router can no longer use.
ECO_SIGNOFF_DIR := $(LANE_DIR)/eco_signoff
$(LANE_DIR)/eco.odb: $(LANE_DIR)/route.odb flow/eco.tcl flow/settings_lane.tcl $(LANE_SDC)
	signoff run signoff/sma_lane.toml --only parasitics -D stage=route -j 2 --out $(ECO_SIGNOFF_DIR) \
		> $(LANE_DIR)/logs/eco_parasitics.log 2>&1 || { tail -20 $(LANE_DIR)/logs/eco_parasitics.log; exit 1; }
	$(call run_stage,$(LANE_DIR),eco,env LEVEL=lane BUILD_DIR=$(LANE_DIR) ECO_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics $(OPENROAD) flow/eco.tcl)

$(LANE_DIR)/final.odb: $(LANE_DIR)/eco.odb flow/final.tcl flow/settings_lane.tcl
	$(call run_stage,$(LANE_DIR),final,env LEVEL=lane BUILD_DIR=$(LANE_DIR) FINAL_SOURCE=eco $(OPENROAD) flow/final.tcl)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/gds.py
	$(call run_stage,$(LANE_DIR),gds,klayout -zz -r flow/gds.py -rd flow_home=$(FLOW_HOME) \
		-rd def_file=$(LANE_DIR)/final.def -rd design=sma_lane -rd gds_file=$(LANE_DIR)/final.gds \
		-rd block_lefs= -rd block_gds=)

# Top clock tree, routing and GDS
# The top's tree is balanced against the final lane's own clock latency.

.PHONY: top-cts top-route top-eco top-final top-gds

top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/cts_tree.odb: $(TOP_DIR)/scan.odb $(LANE_DIR)/final.odb flow/cts.tcl flow/cts_top.tcl \
		flow/clock_gate_split.tcl flow/settings_top.tcl $(FLOW_COMMON) $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),cts,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/cts.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts_tree.odb flow/cts_repair.tcl flow/settings_top.tcl $(FLOW_COMMON) $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),cts_repair,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/cts_repair.tcl)

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb flow/route.tcl flow/settings_top.tcl
	$(call run_stage,$(TOP_DIR),route,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/route.tcl)

# The top's ECO, like the lane's, reads sign-off's parasitics of the routed top, unless the top's
# settings pass the routed database through (eco_pass_through), when none are extracted
TOP_ECO_SIGNOFF_DIR := $(TOP_DIR)/eco_signoff
TOP_ECO_PASS_THROUGH := $(shell awk '$$1 == "set" && $$2 == "eco_pass_through" {print $$3}' flow/settings_top.tcl)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb flow/eco.tcl flow/settings_top.tcl $(TOP_SDC)
	if [ "$(TOP_ECO_PASS_THROUGH)" != 1 ]; then \
		signoff run signoff/sma_top.toml --only parasitics -D stage=route -j 4 --out $(TOP_ECO_SIGNOFF_DIR) \
			> $(TOP_DIR)/logs/eco_parasitics.log 2>&1 || { tail -20 $(TOP_DIR)/logs/eco_parasitics.log; exit 1; }; \
	fi
	$(call run_stage,$(TOP_DIR),eco,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) ECO_PARASITICS=$(TOP_ECO_SIGNOFF_DIR)/parasitics $(OPENROAD) flow/eco.tcl)

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb flow/final.tcl flow/settings_top.tcl
	$(call run_stage,$(TOP_DIR),final,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) FINAL_SOURCE=eco $(OPENROAD) flow/final.tcl)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(LANE_DIR)/final.gds flow/gds.py
	$(call run_stage,$(TOP_DIR),gds,klayout -zz -r flow/gds.py -rd flow_home=$(FLOW_HOME) \
		-rd def_file=$(TOP_DIR)/final.def -rd design=sma_top -rd gds_file=$(TOP_DIR)/final.gds \
		-rd block_lefs=$(abspath $(TOP_DIR)/sma_lane_top.lef) -rd block_gds=$(abspath $(LANE_DIR)/final.gds))

# Scan chains

.PHONY: lane-scan top-scan lane-scan-shift top-scan-shift

lane-scan: $(LANE_DIR)/scan.odb
top-scan: $(TOP_DIR)/scan.odb

$(LANE_DIR)/scan.odb: $(LANE_DIR)/place.odb flow/scan_stitch.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC) rtl/sma_pkg.sv
	$(call run_stage,$(LANE_DIR),scan,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/scan_stitch.tcl)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/place.odb flow/scan_stitch.tcl flow/settings_top.tcl $(FLOW_COMMON) $(TOP_SDC) rtl/sma_pkg.sv
	$(call run_stage,$(TOP_DIR),scan,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/scan_stitch.tcl)

lane-scan-shift: $(LANE_DIR)/scan.odb
	LANE_DIR=$(LANE_DIR) bash scripts/scan_shift/run_scan_shift.sh lane

top-scan-shift: $(LANE_DIR)/scan.odb $(TOP_DIR)/scan.odb
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) bash scripts/scan_shift/run_scan_shift.sh top

# Bump feed points for the top's IR check, committed as signoff/sma_top_bumps.toml
.PHONY: bump-sources

bump-sources: $(TOP_DIR)/pdn.odb scripts/bump_sources.tcl flow/settings_top.tcl
	env BUILD_DIR=$(TOP_DIR) OUTPUT=signoff/sma_top_bumps.toml openroad -no_init -exit -threads 1 scripts/bump_sources.tcl

# Hand-off views
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff

handoff: $(LANE_DIR)/final.gds $(TOP_DIR)/final.gds $(LANE_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist \
		$(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/gds/sma_lane.gds
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/gds/sma_top.gds
	cp $(LANE_DIR)/sma_lane.lef $(HANDOFF_DIR)/lef/
	cp $(LANE_DIR)/sma_lane_slow.lib $(LANE_DIR)/sma_lane_typical.lib $(LANE_DIR)/sma_lane_fast.lib $(HANDOFF_DIR)/lib/
	cp $(LANE_DIR)/final.v $(HANDOFF_DIR)/netlist/sma_lane.v
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/netlist/sma_top.v
	cp $(LANE_DIR)/final.spef $(HANDOFF_DIR)/spef/sma_lane.spef
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/spef/sma_top.spef
	cp -r constraints/sma_lane constraints/sma_top $(HANDOFF_DIR)/sdc/
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR)"

# Checks of the flat unit that sign-off does not make
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_LANE_SPEF ?= $(LANE_DIR)/final.spef
FLAT_TOP_SPEF ?= $(TOP_DIR)/final.spef
FLAT_ENV = LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST)

.PHONY: flat-scan-shift flat-mbist reset-four-state flat-timing own-checks signoff

flat-scan-shift: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		WORK_DIR=$(BUILD)/flat_scan_shift bash scripts/scan_shift/run_scan_shift.sh top

flat-mbist: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(FLAT_ENV) OUT_DIR=$(BUILD)/flat_mbist bash scripts/flat_mbist/run_flat_mbist.sh

reset-four-state: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(FLAT_ENV) OUT_DIR=$(BUILD)/reset_four_state bash scripts/reset_four_state/run_reset_four_state.sh

flat-timing: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	$(FLAT_ENV) LANE_SPEF=$(FLAT_LANE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) OUT_DIR=$(BUILD)/flat_timing \
		bash scripts/flat_timing/run_flat_timing.sh

# Show that each DRC marker of the SRAMs' spacing rule lies on the SRAMs' own shapes, after sign-off
MACRO_SPACING = $(PYTHON_EXE) scripts/macro_spacing/check_macro_spacing.py --rule M4.S.2 --layer 40 \
	--macros fakeregfile_64x64,fakeregfile_128x64

.PHONY: macro-spacing
macro-spacing:
	status=0; \
	$(MACRO_SPACING) --gds $(LANE_DIR)/final.gds --violations $(BUILD)/signoff/sma_lane/drc/violations.txt || status=1; \
	$(MACRO_SPACING) --gds $(TOP_DIR)/final.gds --violations $(BUILD)/signoff/sma_top/drc/violations.txt || status=1; \
	exit $$status

# Run every own check, going on past a failing one
# The floorplan figures are the placed ones, because the 53% target is set for placement and the
# tree and hold repair add cells after it.
own-checks:
	$(MAKE) -k flat-scan-shift flat-mbist reset-four-state flat-timing check-floorplan macro-spacing \
		CHECK_LANE_DB=$(LANE_DIR)/scan.odb CHECK_TOP_DB=$(TOP_DIR)/scan.odb

# Build both levels to GDS and the hand-off views, then sign off each level, recording its figures
# in runs/signoff.csv, and run the own checks
# The lane is signed off as soon as it is built, so that with make -j2 its run goes on beside the
# top's build. Each run's exit status is kept, and the target fails once all have run if any
# failed.
SIGNOFF_STATUS_DIR := $(BUILD)/signoff_status
LANE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)

.PHONY: signoff-lane signoff-top

signoff-lane: $(LANE_DIR)/final.gds $(LANE_VIEWS)
	mkdir -p $(SIGNOFF_STATUS_DIR)
	signoff run signoff/sma_lane.toml -j $(LANE_SIGNOFF_CORES) --record; \
		echo $$? > $(SIGNOFF_STATUS_DIR)/sma_lane

signoff-top: handoff signoff-lane
	mkdir -p $(SIGNOFF_STATUS_DIR)
	signoff run signoff/sma_top.toml -j $(SIGNOFF_CORES) --record; \
		echo $$? > $(SIGNOFF_STATUS_DIR)/sma_top

signoff: signoff-lane signoff-top
	status=0; \
	$(MAKE) own-checks || status=1; \
	for level in sma_lane sma_top; do \
		code=$$(cat $(SIGNOFF_STATUS_DIR)/$$level 2>/dev/null || echo missing); \
		echo "signoff $$level exit status: $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status
