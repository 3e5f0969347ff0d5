# Synthesis, layout and checks of pmud; every stage skips when its inputs are unchanged

include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD ?= build/pmud
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF ?= signoff
CONFIG ?= signoff/pmud.toml

export PLATFORM_DIR THREADS

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FUNC_SDC = constraints/pmud_func.sdc
SHIFT_SDC = constraints/pmud_shift.sdc
LAYOUT_SDC = constraints/pmud_layout.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SDC) constraints/pmud_clocks.tcl
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/load.tcl $(SDC_FILES)

OUT := $(abspath $(BUILD))
SYNTH = $(OUT)/synth
stage = python3 scripts/stage.py $(1) --build $(OUT) --env PLATFORM_DIR THREADS
LAYOUT_RUN = BUILD_DIR=$(OUT) SDC=$(LAYOUT_SDC) $(LAYOUT)

.PHONY: all synth floorplan scan power place placed image doc-image unit-image equiv early check-floorplan \
	check-floorplan-only cts route eco gds views views-report stage-table signoff own-checks check-scan-shift \
	check-reset-x check-targets ci clean broadcast-registers broadcast-registers-routed cloned-registers

all: placed

# synthesis
synth:
	$(call stage,synth) --in $(RTL_FILES) tools/synth.tcl scripts/synth_units.py $(SDC_FILES) \
	  --out $(SYNTH)/pmud.v $(SYNTH)/units.txt $(SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(SYNTH) && SYNTH_DIR=$(SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(RTL_FILES)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(SYNTH)/pmud_hier.v $(SYNTH)/cells_by_module.txt \
	  --sync-list $(SYNTH)/synchronizers.txt > $(SYNTH)/units.txt"
	@cat $(SYNTH)/units.txt

# layout, one database a stage
floorplan: synth
	$(call stage,floorplan) --in $(SYNTH)/pmud.v flow/floorplan.tcl $(FLOW_COMMON) \
	  --out $(OUT)/2_1_floorplan.odb -- \
	  "SYNTH_NETLIST=$(SYNTH)/pmud.v $(LAYOUT_RUN) flow/floorplan.tcl"

scan: floorplan
	$(call stage,scan) --in $(OUT)/2_1_floorplan.odb $(SYNTH)/synchronizers.txt flow/scan_swap.tcl $(FLOW_COMMON) \
	  --out $(OUT)/2_2_scan.odb -- \
	  "STAGE_INPUT=2_1_floorplan.odb SYNC_LIST=$(SYNTH)/synchronizers.txt $(LAYOUT_RUN) flow/scan_swap.tcl"

power: scan
	$(call stage,power) --in $(OUT)/2_2_scan.odb flow/power.tcl $(FLOW_COMMON) \
	  --out $(OUT)/2_3_power.odb -- \
	  "STAGE_INPUT=2_2_scan.odb $(LAYOUT_RUN) flow/power.tcl"

place: power
	$(call stage,place) --in $(OUT)/2_3_power.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
	  --out $(OUT)/3_place.odb $(OUT)/3_place.def $(OUT)/3_place.v -- \
	  "STAGE_INPUT=2_3_power.odb $(LAYOUT_RUN) flow/place.tcl"
	@cat $(OUT)/reports/place_slack.txt

placed: place image

cts: place
	$(call stage,cts) --in $(OUT)/3_place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) \
	  --out $(OUT)/4_cts.odb -- \
	  "STAGE_INPUT=3_place.odb $(LAYOUT_RUN) flow/cts.tcl"
	@head -3 $(OUT)/reports/cts_slack.txt; head -1 $(OUT)/reports/cts_ports.txt

route: cts
	$(call stage,route) --in $(OUT)/4_cts.odb flow/route.tcl flow/reports.tcl $(FLOW_COMMON) \
	  --out $(OUT)/5_route.odb $(OUT)/5_route.def -- \
	  "STAGE_INPUT=4_cts.odb $(LAYOUT_RUN) flow/route.tcl"
	@cat $(OUT)/reports/route_global.txt

eco: route
	$(call stage,eco) --in $(OUT)/5_route.odb flow/eco.tcl flow/reports.tcl $(FLOW_COMMON) \
	  --out $(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.sdc -- \
	  "STAGE_INPUT=5_route.odb $(LAYOUT_RUN) flow/eco.tcl"
	@head -3 $(OUT)/reports/final_slack.txt

# worst path of each pipeline stage on the routed layout, committed as doc/stage_table.rst
STAGE_MAP ?= scripts/stage_map.tsv
STAGE_RUN ?= commit $(shell git rev-parse --short HEAD)
stage-table: eco
	$(call stage,stage-paths) --in $(OUT)/6_final.odb $(OUT)/6_final.spef flow/stage_paths.tcl flow/load.tcl \
	  flow/setup.tcl flow/settings.tcl $(SDC_FILES) --out $(OUT)/reports/stage_paths.tsv -- \
	  "STAGE_INPUT=6_final.odb BUILD_DIR=$(OUT) SDC=$(FUNC_SDC) $(LAYOUT) flow/stage_paths.tcl"
	python3 scripts/stage_table.py $(OUT)/reports/stage_paths.tsv --map $(STAGE_MAP) --run "$(STAGE_RUN)" \
	  --out doc/stage_table.rst

# GDS: the routed DEF with the cells' layouts; the SRAMs have none and stay black boxes
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

gds: eco
	$(call stage,gds) --in $(OUT)/6_final.def flow/merge_gds.py --out $(OUT)/6_final.gds -- \
	  "$(PYTHON_EXE) flow/merge_gds.py $(OUT)/6_final.def $(OUT)/6_final.gds --lef $(PLATFORM_LEF) \
	  --cells $(PLATFORM_GDS) --black-boxes fakeram7_64x256 fakeram_256x128"

# hand-off views, one session a view and a corner; the LEF and the Liberty are also committed under views/
VIEWS = $(OUT)/views
VIEWS_INPUTS = $(OUT)/6_final.odb flow/views.tcl flow/setup.tcl flow/settings.tcl $(SDC_FILES)
VIEWS_RUN = VIEWS_DIR=$(VIEWS) SCRATCH_DIR=$(OUT)/views_scratch STAGE_INPUT=6_final.odb BUILD_DIR=$(OUT)
views: gds
	$(call stage,views) --in $(VIEWS_INPUTS) --out $(VIEWS)/pmud.lef $(VIEWS)/pmud.v $(VIEWS)/pmud.spef -- \
	  "VIEW=abstract $(VIEWS_RUN) $(LAYOUT) flow/views.tcl"
	$(call stage,view-func) --in $(VIEWS_INPUTS) --out $(VIEWS)/pmud_func.sdc -- \
	  "VIEW=constraints SDC=$(FUNC_SDC) $(VIEWS_RUN) $(LAYOUT) flow/views.tcl"
	$(call stage,view-shift) --in $(VIEWS_INPUTS) --out $(VIEWS)/pmud_shift.sdc -- \
	  "VIEW=constraints SDC=$(SHIFT_SDC) $(VIEWS_RUN) $(LAYOUT) flow/views.tcl"
	$(call stage,view-ss) --in $(VIEWS_INPUTS) --out $(VIEWS)/pmud_ss.lib -- \
	  "VIEW=liberty CORNERS=slow SDC=$(FUNC_SDC) $(VIEWS_RUN) $(LAYOUT) flow/views.tcl"
	$(call stage,view-ff) --in $(VIEWS_INPUTS) --out $(VIEWS)/pmud_ff.lib -- \
	  "VIEW=liberty CORNERS=fast SDC=$(FUNC_SDC) $(VIEWS_RUN) $(LAYOUT) flow/views.tcl"
	cp $(OUT)/6_final.gds $(VIEWS)/pmud.gds
	cp $(VIEWS)/pmud.lef $(VIEWS)/pmud_ss.lib $(VIEWS)/pmud_ff.lib views/

# pin map, supplies, obstructions, port arcs against their budgets and clock latency of the views
views-report: views
	python3 scripts/read_views.py --lef $(VIEWS)/pmud.lef --ss $(VIEWS)/pmud_ss.lib --ff $(VIEWS)/pmud_ff.lib \
	  --sdc $(VIEWS)/pmud_func.sdc --config $(CONFIG)

# sign-off: every check on the routed layout, then the project's own checks even if it failed
signoff: views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks BUILD=$(BUILD) || status=1; \
	exit $$status

# The project's own checks on the final layout. They have no prerequisites, so that they judge
# the built files as they stand (also in a copied build, whose stamps would remake every stage).
check-scan-shift:
	python3 scripts/check_scan_shift.py $(OUT)/6_final.v

check-reset-x:
	python3 scripts/check_reset_x.py $(SYNTH)/pmud.v $(OUT)/6_final.v

check-targets:
	python3 scripts/check_targets.py $(OUT)/6_final.v --synth $(SYNTH)/pmud.v

# the bench with the assertions bound into the RTL, which the sign-off's bench may not hold
check-assertions:
	python3 scripts/check_assertions.py

# all four, each run even after another failed; a missing or failing one fails the target
OWN_CHECKS = check-scan-shift check-reset-x check-targets check-assertions
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# picture of the placed layout
image: place
	$(call stage,image) --in $(OUT)/3_place.def flow/image.tcl \
	  --out $(OUT)/pmud_placed.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DEF=$(OUT)/3_place.def \
	  IMAGE_PNG=$(OUT)/pmud_placed.png $(VIEWER) flow/image.tcl"

# small picture of the routed layout for the README, committed with this target as its generator
doc-image: eco
	$(call stage,doc-image) --in $(OUT)/6_final.def flow/image.tcl \
	  --out $(OUT)/pmud_layout.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DEF=$(OUT)/6_final.def \
	  IMAGE_WIDTH=420 IMAGE_PNG=$(OUT)/pmud_layout.png $(VIEWER) flow/image.tcl"
	cp $(OUT)/pmud_layout.png doc/pmud_layout.png

# registers with a large fanout or a wide spread of sinks, on the placed or the routed layout
FANOUT_MIN ?= 8
SPAN_MIN ?= 60
REGISTER_BASELINE ?= runs/r10_broadcast_registers.tsv
REGISTER_SCRIPT = flow/register_fanout.tcl
CLONE_DOC ?= doc/cloned_registers.rst
register_report = python3 scripts/broadcast_registers.py report $(OUT)/reports/register_fanout_$(1).tsv \
	  --fanout $(FANOUT_MIN) --span $(SPAN_MIN) --tsv $(OUT)/reports/broadcast_registers_$(1).tsv \
	  --summary $(OUT)/reports/broadcast_registers_$(1).txt \
	  --source "Generated by make $(2) ($(REGISTER_SCRIPT), scripts/broadcast_registers.py) from $(3)"

broadcast-registers: $(OUT)/3_place.odb
	mkdir -p $(OUT)/reports
	CORNERS=slow REGISTER_DB=$(OUT)/3_place.odb REGISTER_DATA=$(OUT)/reports/register_fanout_place.tsv \
	  $(LAYOUT_RUN) $(REGISTER_SCRIPT)
	$(call register_report,place,broadcast-registers,$(BUILD)/3_place.odb)

broadcast-registers-routed: $(OUT)/6_final.odb $(OUT)/6_final.spef
	mkdir -p $(OUT)/reports
	CORNERS=slow REGISTER_DB=$(OUT)/6_final.odb REGISTER_SPEF=$(OUT)/6_final.spef \
	  REGISTER_DATA=$(OUT)/reports/register_fanout_final.tsv $(LAYOUT_RUN) $(REGISTER_SCRIPT)
	$(call register_report,final,broadcast-registers-routed,$(BUILD)/6_final.odb with 6_final.spef)

# the clones of the routed layout against the baseline before cloning; fails when there are none
cloned-registers: $(OUT)/6_final.odb $(OUT)/6_final.spef
	mkdir -p $(OUT)/reports
	CORNERS=slow REGISTER_DB=$(OUT)/6_final.odb REGISTER_SPEF=$(OUT)/6_final.spef \
	  REGISTER_DATA=$(OUT)/reports/register_fanout_final.tsv $(LAYOUT_RUN) $(REGISTER_SCRIPT)
	python3 scripts/broadcast_registers.py clones $(OUT)/reports/register_fanout_final.tsv \
	  --baseline $(REGISTER_BASELINE) --database $(BUILD)/6_final.odb --doc $(CLONE_DOC)

# picture of the routed layout with a colour for each unit, for the specification; committed with this target as its generator
unit-image: eco
	$(call stage,unit-image) --in $(OUT)/6_final.def flow/unit_image.py --out $(OUT)/pmud_units.png -- \
	  "python3 flow/unit_image.py $(OUT)/6_final.def $(OUT)/pmud_units.png --width 420 --lef $(PLATFORM_LEF) \
	  --note 'Generated by make unit-image from 6_final.def'"
	cp $(OUT)/pmud_units.png doc/pmud_units.png

# checks
equiv: place
	$(call stage,equiv) --in $(OUT)/3_place.v $(RTL_FILES) tools/equiv.py --out $(OUT)/equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(OUT)/3_place.v --stages $(SYNTH)/stages --work $(OUT)/equiv $(RTL_FILES)"

early: place
	$(SIGNOFF) run $(CONFIG) --early $(OUT)/3_place.def

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(OUT)/3_place.def --netlist $(SYNTH)/pmud.v \
	--settings flow/settings.tcl --platform $(PLATFORM_DIR)

check-floorplan: place
	$(FLOORPLAN_CHECK)

# the same check on the placed DEF as it stands
check-floorplan-only:
	$(FLOORPLAN_CHECK)

ci: placed equiv early check-floorplan

clean:
	rm -rf $(OUT)
