# Caisson-SMA implementation

THREADS ?= 4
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
LANE_VIEWS := $(LANE_DIR)/sma_lane.lef $(foreach corner,slow fast typical,$(LANE_DIR)/sma_lane_$(corner).lib)
lane-abstract: $(LANE_VIEWS)

$(LANE_DIR)/synth.v: flow/synth_lane.tcl flow/synth_map.tcl flow/settings_lane.tcl $(LANE_RTL)
	$(call run_stage,$(LANE_DIR),synth,env LEVEL=lane BUILD_DIR=$(LANE_DIR) RTL_FILES="$(LANE_RTL)" $(YOSYS) flow/synth_lane.tcl)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v flow/floorplan.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC)
	$(call run_stage,$(LANE_DIR),floorplan,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/floorplan.tcl)

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb flow/pdn.tcl
	$(call run_stage,$(LANE_DIR),pdn,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/pdn.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl
	$(call run_stage,$(LANE_DIR),place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/place.tcl)

# Take the lane through global placement alone, for CI
lane-global-place: $(LANE_DIR)/pdn.odb
	$(call run_stage,$(LANE_DIR),global_place,env LEVEL=lane BUILD_DIR=$(LANE_DIR) PLACE_STOP=global $(OPENROAD) flow/place.tcl)

$(LANE_DIR)/sma_lane.lef: $(LANE_DIR)/place.odb flow/abstract.tcl
	$(call run_stage,$(LANE_DIR),abstract_lef,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=lef $(OPENROAD) flow/abstract.tcl)

# Write each timing view in a session of its own, so that the fast view keeps its own clock-to-output
$(LANE_DIR)/sma_lane_%.lib: $(LANE_DIR)/place.odb flow/abstract.tcl
	$(call run_stage,$(LANE_DIR),abstract_$*,env LEVEL=lane BUILD_DIR=$(LANE_DIR) VIEW=$* $(OPENROAD) flow/abstract.tcl)

# Top

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.v: flow/synth_top.tcl flow/synth_map.tcl flow/settings_top.tcl $(TOP_RTL)
	$(call run_stage,$(TOP_DIR),synth,env LEVEL=top BUILD_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" $(YOSYS) flow/synth_top.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(LANE_VIEWS) \
		flow/floorplan.tcl flow/settings_top.tcl $(FLOW_COMMON) $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),floorplan,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/floorplan.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/pdn.tcl
	$(call run_stage,$(TOP_DIR),pdn,env LEVEL=top BUILD_DIR=$(TOP_DIR) LANE_DIR=$(LANE_DIR) $(OPENROAD) flow/pdn.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb flow/place.tcl flow/scan_swap.tcl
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
	$(MAKE) lane-place lane-scan-shift lane-abstract top-place
	signoff run signoff/sma_top.toml --early $(TOP_DIR)/place.odb -j 2 --out $(CI_DIR)/top_early
	$(MAKE) check-floorplan CHECK_LANE_DB=$(LANE_DIR)/scan.odb

# Lane clock tree, routing and GDS
# The clock tree starts from the scan-stitched database when it exists.

.PHONY: lane-cts lane-route lane-final lane-gds

lane-cts: $(LANE_DIR)/cts.odb
lane-route: $(LANE_DIR)/route.odb
lane-final: $(LANE_DIR)/final.odb
lane-gds: $(LANE_DIR)/final.gds

LANE_PRE_CTS := $(if $(wildcard $(LANE_DIR)/scan.odb),$(LANE_DIR)/scan.odb,$(LANE_DIR)/place.odb)

$(LANE_DIR)/cts.odb: $(LANE_PRE_CTS) flow/cts.tcl flow/settings_lane.tcl $(FLOW_COMMON) $(LANE_SDC)
	$(call run_stage,$(LANE_DIR),cts,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/cts.tcl)

$(LANE_DIR)/route.odb: $(LANE_DIR)/cts.odb flow/route.tcl flow/settings_lane.tcl
	$(call run_stage,$(LANE_DIR),route,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/route.tcl)

$(LANE_DIR)/final.odb: $(LANE_DIR)/route.odb flow/final.tcl flow/settings_lane.tcl
	$(call run_stage,$(LANE_DIR),final,env LEVEL=lane BUILD_DIR=$(LANE_DIR) $(OPENROAD) flow/final.tcl)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/gds.py
	$(call run_stage,$(LANE_DIR),gds,klayout -zz -r flow/gds.py -rd flow_home=$(FLOW_HOME) \
		-rd def_file=$(LANE_DIR)/final.def -rd design=sma_lane -rd gds_file=$(LANE_DIR)/final.gds)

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
