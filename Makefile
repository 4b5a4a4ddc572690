# Caisson-SMA implementation

# OpenROAD threads of each level's stages. A stage repeats exactly only at the same thread count, so
# the defaults are those of the build whose figures the README and runs/signoff.csv give (the record
# 'Build of the CONTROL reset mend'): 8 for the lane and 12 for the top. THREADS sets both.
LANE_THREADS ?= $(or $(THREADS),8)
TOP_THREADS ?= $(or $(THREADS),12)
BUILD ?= build
LANE_DIR := $(BUILD)/sma_lane
TOP_DIR := $(BUILD)/sma_top

export FLOW_HOME ?= /opt/orfs/flow

RTL_COMMON := rtl/sma_pkg.sv $(sort $(wildcard rtl/common/*.sv))
LANE_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Constraints that a stage reads, with the files that they source
LANE_SDC := constraints/sma_lane/flow.sdc constraints/sma_lane/timing.sdc
TOP_SDC := constraints/sma_top/flow.sdc constraints/sma_top/timing.sdc
LANE_ECO_SDC := constraints/sma_lane/eco.sdc $(LANE_SDC)
TOP_ECO_SDC := constraints/sma_top/eco.sdc $(TOP_SDC)
LANE_VIEW_SDC := constraints/sma_lane/func.sdc constraints/sma_lane/timing.sdc
FLOW_COMMON := flow/platform.tcl
LANE_FLOW := flow/settings_lane.tcl $(FLOW_COMMON)
TOP_FLOW := flow/settings_top.tcl $(FLOW_COMMON)
# Routing and finishing settings reach only those stages, and ECO settings only the ECO
LANE_ROUTE_FLOW := flow/settings_lane_route.tcl $(LANE_FLOW)
TOP_ROUTE_FLOW := flow/settings_top_route.tcl $(TOP_FLOW)
LANE_ECO_FLOW := flow/settings_lane_eco.tcl $(LANE_ROUTE_FLOW)
TOP_ECO_FLOW := flow/settings_top_eco.tcl $(TOP_ROUTE_FLOW)

# Stage stamps
# A stage depends on a stamp of its committed files instead of the files, because a clone or a
# pull renews their dates. The stamp holds the files' checksums and the tool's version and is
# written again only when they change. The files stay as order-only prerequisites, so that a
# missing one still stops make.
# Use: $(call stamp,level folder,stage,tool,files)
STAMP_VERSION_yosys := $(shell yosys -V 2>/dev/null)
STAMP_VERSION_openroad := $(shell openroad -version 2>/dev/null)
STAMP_VERSION_klayout := $(shell klayout -v 2>/dev/null)

stamp = $(shell bash scripts/stage_stamp.sh $(1)/stamps/$(2) '$(STAMP_VERSION_$(3))' $(4))$(1)/stamps/$(2) | $(4)

# Keep an output's date when its stage writes the same file again, so that a change that does not
# reach it, such as a top constant in the package for the lane's netlist, rebuilds nothing after
# it. The stage's stamp goes back to that date too, or the stage would run at every make. An output
# whose stage ran because an earlier output changed takes the new date, for the same reason.
define keep_unchanged
	@if [ -f $(1).previous ] && cmp -s $(1) $(1).previous && [ -z "$(filter-out $(@D)/stamps/%,$?)" ]; then \
		touch -r $(1).previous $(1) $(filter $(@D)/stamps/%,$^); echo "$(1) is unchanged"; fi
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

# Run a stage whose output keeps its date when it comes out the same
define run_kept_stage
	$(call save_previous,$@)
	$(call run_stage,$(1),$(2),$(3))
	$(call keep_unchanged,$@)
endef

OPENROAD_LANE := openroad -no_init -exit -threads $(LANE_THREADS)
OPENROAD_TOP := openroad -no_init -exit -threads $(TOP_THREADS)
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

$(LANE_DIR)/synth.v: $(call stamp,$(LANE_DIR),synth,yosys,flow/synth_lane.tcl flow/synth_map.tcl $(LANE_FLOW) $(LANE_RTL))
	$(call run_kept_stage,$(LANE_DIR),synth,env LEVEL=lane BUILD_DIR=$(LANE_DIR) RTL_FILES="$(LANE_RTL)" $(YOSYS) flow/synth_lane.tcl)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v \
		$(call stamp,$(LANE_DIR),floorplan,openroad,flow/floorplan.tcl flow/lane_abstract_copy.tcl $(LANE_FLOW))
	$(call run_kept_stage,$(LANE_DIR),floorplan,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/floorplan.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb $(call stamp,$(LANE_DIR),pdn,openroad,flow/pdn.tcl $(LANE_FLOW))
	$(call run_kept_stage,$(LANE_DIR),pdn,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/pdn.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/pdn.odb $(call stamp,$(LANE_DIR),place,openroad,flow/place.tcl flow/place_regions.tcl flow/scan_swap.tcl $(LANE_FLOW) $(LANE_SDC))
	$(call run_kept_stage,$(LANE_DIR),place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/place.tcl)

# Take the lane through global placement alone, for CI
lane-global-place: $(LANE_DIR)/pdn.odb
	$(call run_stage,$(LANE_DIR),global_place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) PLACE_STOP=global $(OPENROAD_LANE) flow/place.tcl)

$(LANE_DIR)/sma_lane.lef: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(call stamp,$(LANE_DIR),abstract_lef,openroad,flow/abstract.tcl $(LANE_FLOW) $(LANE_VIEW_SDC))
	$(call run_kept_stage,$(LANE_DIR),abstract_lef,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=lef VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD_LANE) flow/abstract.tcl)

# Write each timing view in a session of its own, so that the fast view keeps its own clock-to-output
# Each view has a stamp of its own, because a kept view dates its stamp back.
$(LANE_DIR)/sma_lane_slow.lib: $(call stamp,$(LANE_DIR),abstract_slow,openroad,flow/abstract.tcl $(LANE_FLOW) $(LANE_VIEW_SDC))
$(LANE_DIR)/sma_lane_fast.lib: $(call stamp,$(LANE_DIR),abstract_fast,openroad,flow/abstract.tcl $(LANE_FLOW) $(LANE_VIEW_SDC))
$(LANE_DIR)/sma_lane_typical.lib: $(call stamp,$(LANE_DIR),abstract_typical,openroad,flow/abstract.tcl $(LANE_FLOW) $(LANE_VIEW_SDC))

$(LANE_DIR)/sma_lane_%.lib: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb
	$(call run_kept_stage,$(LANE_DIR),abstract_$*,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=$* VIEW_STAGE=$(LANE_VIEW_STAGE) $(OPENROAD_LANE) flow/abstract.tcl)

# Top

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.v: $(call stamp,$(TOP_DIR),synth,yosys,flow/synth_top.tcl flow/synth_map.tcl $(TOP_FLOW) $(TOP_RTL))
	$(call run_kept_stage,$(TOP_DIR),synth,env LEVEL=top BUILD_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth_top.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(LANE_VIEWS) $(call stamp,$(TOP_DIR),floorplan,openroad,\
		flow/lane_abstract_copy.tcl flow/floorplan.tcl $(TOP_FLOW))
	$(call run_kept_stage,$(TOP_DIR),floorplan,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/floorplan.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(call stamp,$(TOP_DIR),pdn,openroad,flow/pdn.tcl $(TOP_FLOW))
	$(call run_kept_stage,$(TOP_DIR),pdn,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/pdn.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb \
		$(call stamp,$(TOP_DIR),place,openroad,flow/place.tcl flow/place_regions.tcl flow/scan_swap.tcl $(TOP_FLOW) $(TOP_SDC) rtl/sma_pkg.sv)
	$(call run_kept_stage,$(TOP_DIR),place,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/place.tcl)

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

# Take a build folder made before the stamps as built from the committed files
# Every stamp is dated before every output, so that only changes from now on rebuild stages. Use
# it only on a folder that you know matches the files.
.PHONY: adopt-build
adopt-build:
	touch -d @0 $(wildcard $(LANE_DIR)/stamps/* $(TOP_DIR)/stamps/*)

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

$(LANE_DIR)/cts_tree.odb: $(LANE_DIR)/scan.odb \
		$(call stamp,$(LANE_DIR),cts,openroad,flow/cts.tcl flow/cts_lane.tcl flow/clock_gate_split.tcl $(LANE_FLOW) $(LANE_SDC))
	$(call run_kept_stage,$(LANE_DIR),cts,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/cts.tcl)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts_tree.odb \
		$(call stamp,$(LANE_DIR),cts_repair,openroad,flow/cts_repair.tcl $(LANE_FLOW) $(LANE_SDC))
	$(call run_kept_stage,$(LANE_DIR),cts_repair,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/cts_repair.tcl)

$(LANE_DIR)/route.odb: $(LANE_DIR)/cts.odb $(call stamp,$(LANE_DIR),route,openroad,flow/route.tcl $(LANE_ROUTE_FLOW) $(LANE_SDC))
	$(call run_kept_stage,$(LANE_DIR),route,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/route.tcl)

# Close the last violations on the routed lane with sign-off's parasitics
# Sign-off extracts the routed lane first, in a session of its own, because extracting in the
# ECO's session leaves wires that the router can no longer use.
ECO_SIGNOFF_DIR := $(LANE_DIR)/eco_signoff
$(LANE_DIR)/eco.odb: $(LANE_DIR)/route.odb $(call stamp,$(LANE_DIR),eco,openroad,flow/eco.tcl flow/eco_attempts.sh $(LANE_ECO_FLOW) $(LANE_ECO_SDC))
	signoff run signoff/sma_lane.toml --only parasitics -D stage=route -j 2 --out $(ECO_SIGNOFF_DIR) \
		> $(LANE_DIR)/logs/eco_parasitics.log 2>&1 || { tail -20 $(LANE_DIR)/logs/eco_parasitics.log; exit 1; }
	$(call run_kept_stage,$(LANE_DIR),eco,env LEVEL=lane BUILD_DIR=$(LANE_DIR) ECO_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics bash flow/eco_attempts.sh $(LANE_DIR) $(OPENROAD_LANE))

# The final stage's database takes a new date at every run, even when it comes out the same,
# because the DEF and the clock latency report written beside it feed the GDS and the top's tree.
$(LANE_DIR)/final.odb: $(LANE_DIR)/eco.odb $(call stamp,$(LANE_DIR),final,openroad,flow/final.tcl $(LANE_ROUTE_FLOW) $(LANE_SDC))
	$(call run_stage,$(LANE_DIR),final,env LEVEL=lane BUILD_DIR=$(LANE_DIR) FINAL_SOURCE=eco $(OPENROAD_LANE) flow/final.tcl)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb $(call stamp,$(LANE_DIR),gds,klayout,flow/gds.py)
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

$(TOP_DIR)/cts_tree.odb: $(TOP_DIR)/scan.odb $(LANE_DIR)/final.odb $(call stamp,$(TOP_DIR),cts,openroad,\
		flow/cts.tcl flow/cts_top_branches.tcl flow/cts_top.tcl flow/clock_gate_split.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call run_kept_stage,$(TOP_DIR),cts,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/cts.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts_tree.odb \
		$(call stamp,$(TOP_DIR),cts_repair,openroad,flow/cts_repair.tcl $(TOP_FLOW) $(TOP_SDC))
	$(call run_kept_stage,$(TOP_DIR),cts_repair,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/cts_repair.tcl)

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(call stamp,$(TOP_DIR),route,openroad,flow/route.tcl $(TOP_ROUTE_FLOW) $(TOP_SDC))
	$(call run_kept_stage,$(TOP_DIR),route,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/route.tcl)

# The top's ECO, like the lane's, reads sign-off's parasitics of the routed top, unless the top's
# settings pass the routed database through (eco_pass_through), when none are extracted. The route
# stage's port hold delay cells share their nets' names, which sign-off's extraction cannot tell
# apart, so those nets are renamed in the routed database first (flow/rename_shared_nets.tcl).
TOP_ECO_SIGNOFF_DIR := $(TOP_DIR)/eco_signoff
TOP_ECO_PASS_THROUGH := $(shell awk '$$1 == "set" && $$2 == "eco_pass_through" {print $$3}' flow/settings_top_eco.tcl)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(call stamp,$(TOP_DIR),eco,openroad,flow/eco.tcl flow/eco_estimate.tcl flow/eco_attempts.sh flow/rename_shared_nets.tcl $(TOP_ECO_FLOW) $(TOP_ECO_SDC))
	if [ "$(TOP_ECO_PASS_THROUGH)" != 1 ]; then \
		env STAGE_DB=$(TOP_DIR)/route.odb openroad -no_init -exit flow/rename_shared_nets.tcl \
			> $(TOP_DIR)/logs/eco_rename.log 2>&1 || { tail -20 $(TOP_DIR)/logs/eco_rename.log; exit 1; }; \
		signoff run signoff/sma_top.toml --only parasitics -D stage=route -j 4 --out $(TOP_ECO_SIGNOFF_DIR) \
			> $(TOP_DIR)/logs/eco_parasitics.log 2>&1 || { tail -20 $(TOP_DIR)/logs/eco_parasitics.log; exit 1; }; \
	fi
	$(call run_kept_stage,$(TOP_DIR),eco,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) ECO_PARASITICS=$(TOP_ECO_SIGNOFF_DIR)/parasitics bash flow/eco_attempts.sh $(TOP_DIR) $(OPENROAD_TOP))

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb $(call stamp,$(TOP_DIR),final,openroad,flow/final.tcl $(TOP_ROUTE_FLOW) $(TOP_SDC))
	$(call run_stage,$(TOP_DIR),final,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) FINAL_SOURCE=eco $(OPENROAD_TOP) flow/final.tcl)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(LANE_DIR)/final.gds $(call stamp,$(TOP_DIR),gds,klayout,flow/gds.py)
	$(call run_stage,$(TOP_DIR),gds,klayout -zz -r flow/gds.py -rd flow_home=$(FLOW_HOME) \
		-rd def_file=$(TOP_DIR)/final.def -rd design=sma_top -rd gds_file=$(TOP_DIR)/final.gds \
		-rd block_lefs=$(abspath $(TOP_DIR)/sma_lane_top.lef) -rd block_gds=$(abspath $(LANE_DIR)/final.gds))

# Scan chains

.PHONY: lane-scan top-scan lane-scan-shift top-scan-shift

lane-scan: $(LANE_DIR)/scan.odb
top-scan: $(TOP_DIR)/scan.odb

$(LANE_DIR)/scan.odb: $(LANE_DIR)/place.odb \
		$(call stamp,$(LANE_DIR),scan,openroad,flow/scan_stitch.tcl $(LANE_FLOW) $(LANE_SDC) rtl/sma_pkg.sv)
	$(call run_kept_stage,$(LANE_DIR),scan,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD_LANE) flow/scan_stitch.tcl)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/place.odb \
		$(call stamp,$(TOP_DIR),scan,openroad,flow/scan_stitch.tcl $(TOP_FLOW) $(TOP_SDC) rtl/sma_pkg.sv)
	$(call run_kept_stage,$(TOP_DIR),scan,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD_TOP) flow/scan_stitch.tcl)

lane-scan-shift: $(LANE_DIR)/scan.odb
	LANE_DIR=$(LANE_DIR) bash scripts/scan_shift/run_scan_shift.sh lane

top-scan-shift: $(LANE_DIR)/scan.odb $(TOP_DIR)/scan.odb
	LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) bash scripts/scan_shift/run_scan_shift.sh top

# Bump feed points for the top's IR check, committed as signoff/sma_top_bumps.toml
.PHONY: bump-sources

bump-sources: $(TOP_DIR)/pdn.odb scripts/bump_sources.tcl flow/settings_top.tcl
	env BUILD_DIR=$(TOP_DIR) OUTPUT=signoff/sma_top_bumps.toml openroad -no_init -exit -threads 1 scripts/bump_sources.tcl

# Hand-off views
-include scripts/handoff/handoff.mk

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

# Build both levels to GDS, sign off each level, recording its figures in runs/signoff.csv, then
# run the own checks and write the hand-off views
# The lane is signed off as soon as it is built, so that with make -j2 its run goes on beside the
# top's build. Each run's exit status is kept, and the target fails once all have run if any
# failed.
SIGNOFF_STATUS_DIR := $(BUILD)/signoff_status
LANE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
# The top's sign-off runs alone once both levels are built, so it takes the top's thread count.
TOP_SIGNOFF_CORES ?= $(TOP_THREADS)

.PHONY: signoff-lane signoff-top

signoff-lane: $(LANE_DIR)/final.gds $(LANE_VIEWS)
	mkdir -p $(SIGNOFF_STATUS_DIR)
	signoff run signoff/sma_lane.toml -j $(LANE_SIGNOFF_CORES) --record; \
		echo $$? > $(SIGNOFF_STATUS_DIR)/sma_lane

signoff-top: $(TOP_DIR)/final.gds signoff-lane
	mkdir -p $(SIGNOFF_STATUS_DIR)
	signoff run signoff/sma_top.toml -j $(TOP_SIGNOFF_CORES) --record; \
		echo $$? > $(SIGNOFF_STATUS_DIR)/sma_top

signoff: signoff-lane signoff-top
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	for level in sma_lane sma_top; do \
		code=$$(cat $(SIGNOFF_STATUS_DIR)/$$level 2>/dev/null || echo missing); \
		echo "signoff $$level exit status: $$code"; \
		[ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status
