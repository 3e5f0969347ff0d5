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
	check-floorplan-only cts route eco gds views update-views views-report stage-table stage-table-cases macro-free-slack signoff own-checks check-scan-shift \
	check-reset-x check-targets prove-ncs-mutant ci clean broadcast-registers broadcast-registers-routed cloned-registers harness views-top eco-source \
	base-digest eco-base-digest \
	eco-synth eco-layout eco-equiv eco-stage-table eco-gds eco-views eco-update-views eco-own-checks check-floorplan-eco \
	check-floorplan-spares check-spare-map spares-own-checks \
	spare-plan spares spare-map spare-leakage spare-map-doc spares-equiv spares-gds spares-views spares-base-digest spares-update-views \
	metal-source metal-synth metal-netlist metal-netlist-equiv metal-eco metal-gds metal-views metal-base-digest \
	metal-update-views prove-bank-selection prove-ncs-mutant-metal bench-known-fault bench-walk-queue prove-survivors spares-unit-slack \
	check-floorplan-metal check-spare-map-metal compare-masks metal-own-checks metal-spare-use-doc metal-image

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
	$(call stage,power) --in $(OUT)/2_2_scan.odb flow/power.tcl flow/power_grid.tcl $(FLOW_COMMON) \
	  --out $(OUT)/2_3_power.odb -- \
	  "STAGE_INPUT=2_2_scan.odb $(LAYOUT_RUN) flow/power.tcl"

place: power
	$(call stage,place) --in $(OUT)/2_3_power.odb flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/pins_west.tcl \
	  $(FLOW_COMMON) --out $(OUT)/3_place.odb $(OUT)/3_place.def $(OUT)/3_place.v -- \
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

# the table script must refuse each damaged path list under tests/cases/stage_table
stage-table-cases:
	@for case in tests/cases/stage_table/*.tsv; do \
	  if python3 scripts/stage_table.py $$case --map $(STAGE_MAP) --run test --out /dev/null; then \
	    echo "stage-table-cases: $$case was accepted"; exit 1; \
	  fi; \
	done; echo "stage-table-cases: every damaged list refused"

# Delay from the hresetn pin to the ahb_hreadyout port at SS on the routed 2.2 and 3.0 layouts, with the
# reset synchronizer's clear arcs enabled: the time after the fall for which the port can still show
# the value from before it.
.PHONY: reset-ready-delay
reset-ready-delay:
	mkdir -p $(BUILD)/reset_ready_delay
	for level in $(CPORTS_OUT):flow/settings_compact.tcl $(POWER_OUT):flow/settings_power.tcl; do \
	  CORNERS=slow STAGE_INPUT=6_final.odb BUILD_DIR=$${level%%:*} SCRATCH_DIR=$(abspath $(BUILD))/reset_ready_delay \
	    SDC=$(FUNC_SDC) LAYOUT_SETTINGS=$${level#*:} $(LAYOUT) flow/reset_ready_delay.tcl \
	    > $(BUILD)/reset_ready_delay/$$(basename $${level%%:*}).log 2>&1 \
	    || { tail -5 $(BUILD)/reset_ready_delay/$$(basename $${level%%:*}).log; exit 1; }; \
	  echo "$$(basename $${level%%:*}): $$(cat $${level%%:*}/reports/reset_ready_delay.txt)"; \
	done

# Worst setup (SS) and hold (FF) slack of the routed layout in function mode, with the paths that
# start or end at an SRAM macro apart, whose typical-only views make them estimates. One session a corner.
macro-free-slack: $(OUT)/6_final.odb $(OUT)/6_final.spef
	mkdir -p $(OUT)/logs
	for corner in slow fast; do \
	  CORNERS=$$corner STAGE_INPUT=6_final.odb BUILD_DIR=$(OUT) SDC=$(FUNC_SDC) $(LAYOUT) flow/macro_free_slack.tcl \
	    > $(OUT)/logs/macro_free_slack_$$corner.log 2>&1 || { tail -5 $(OUT)/logs/macro_free_slack_$$corner.log; exit 1; }; \
	done
	@tail -qn1 $(OUT)/reports/macro_free_slack_slow.txt $(OUT)/reports/macro_free_slack_fast.txt

# GDS: the routed DEF with the cells' layouts; the SRAMs have none and stay black boxes
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# a layout folder's GDS and views: $(1) the folder, $(2) its stage runner
define gds_of
	$(call $(2),gds) --in $(1)/6_final.def flow/merge_gds.py --out $(1)/6_final.gds -- \
	  "$(PYTHON_EXE) flow/merge_gds.py $(1)/6_final.def $(1)/6_final.gds --lef $(PLATFORM_LEF) \
	  --cells $(PLATFORM_GDS) --black-boxes fakeram7_64x256 fakeram_256x128"
endef

gds: eco
	$(call gds_of,$(OUT),stage)

# hand-off views, one session a view and a corner, under the build folder only; $(3) is the make
# target, which the views' header line names
# $(4), where given, is the settings file of a derivative outline
views_inputs = $(1)/6_final.odb flow/views.tcl flow/setup.tcl $(if $(2),$(2),flow/settings.tcl) $(SDC_FILES)
views_run = VIEWS_DIR=$(1)/views SCRATCH_DIR=$(1)/views_scratch STAGE_INPUT=6_final.odb BUILD_DIR=$(1) VIEWS_TARGET=$(2)
views_layout = $(if $(1),LAYOUT_SETTINGS=$(1) )$(LAYOUT)
define views_of
	$(call $(2),views) --in $(call views_inputs,$(1),$(4)) --out $(1)/views/pmud.lef $(1)/views/pmud.v $(1)/views/pmud.spef -- \
	  "VIEW=abstract $(call views_run,$(1),$(3)) $(call views_layout,$(4)) flow/views.tcl"
	$(call $(2),view-func) --in $(call views_inputs,$(1),$(4)) --out $(1)/views/pmud_func.sdc -- \
	  "VIEW=constraints SDC=$(FUNC_SDC) $(call views_run,$(1),$(3)) $(call views_layout,$(4)) flow/views.tcl"
	$(call $(2),view-shift) --in $(call views_inputs,$(1),$(4)) --out $(1)/views/pmud_shift.sdc -- \
	  "VIEW=constraints SDC=$(SHIFT_SDC) $(call views_run,$(1),$(3)) $(call views_layout,$(4)) flow/views.tcl"
	$(call $(2),view-ss) --in $(call views_inputs,$(1),$(4)) --out $(1)/views/pmud_ss.lib -- \
	  "VIEW=liberty CORNERS=slow SDC=$(FUNC_SDC) $(call views_run,$(1),$(3)) $(call views_layout,$(4)) flow/views.tcl"
	$(call $(2),view-ff) --in $(call views_inputs,$(1),$(4)) --out $(1)/views/pmud_ff.lib -- \
	  "VIEW=liberty CORNERS=fast SDC=$(FUNC_SDC) $(call views_run,$(1),$(3)) $(call views_layout,$(4)) flow/views.tcl"
	cp $(1)/6_final.gds $(1)/views/pmud.gds
endef

VIEWS = $(OUT)/views
views: gds
	$(call views_of,$(OUT),stage,views)

# digest of the base layers (master and place of every instance, fill and taps included), which
# the sign-off holds equal to the released one
define digest_of
	$(call $(2),base-digest) --in $(1)/6_final.def scripts/base_digest.py --out $(1)/views/pmud.base -- \
	  "mkdir -p $(1)/views && python3 scripts/base_digest.py $(1)/6_final.def --target 'make $(3)' --out $(1)/views/pmud.base"
endef

base-digest: eco
	$(call digest_of,$(OUT),stage,base-digest)

# The committed LEF and Liberty under views/ are the hand-off copies that the sign-off holds equal to
# the built ones. Only this target writes them, after a layout change, for a commit of their own.
update-views: views base-digest
	cp $(VIEWS)/pmud.lef $(VIEWS)/pmud_ss.lib $(VIEWS)/pmud_ff.lib $(VIEWS)/pmud.base views/

# pin map, supplies, obstructions, port arcs against their budgets and clock latency of the views
views-report: views
	python3 scripts/read_views.py --lef $(VIEWS)/pmud.lef --ss $(VIEWS)/pmud_ss.lib --ff $(VIEWS)/pmud_ff.lib \
	  --sdc $(VIEWS)/pmud_func.sdc --config $(CONFIG)

# sign-off of the twelve levels: every check on each routed layout, then the project's own checks even if it failed
signoff: views base-digest eco-views eco-base-digest eco-source spare-map spares-views spares-base-digest \
	metal-views metal-base-digest metal-gds compact-views compact-base-digest compact-feed-points compact-spare-map \
	compact-metal-views compact-metal-base-digest compact-metal-gds ports-compact-views ports-compact-base-digest \
	ports-compact-feed-points ports-compact-spare-map power-views power-base-digest power-spare-map \
	resets-compact-views resets-compact-base-digest resets-compact-feed-points resets-compact-spare-map \
	power-resets-views power-resets-base-digest power-resets-spare-map \
	powerup-compact-views powerup-compact-base-digest powerup-compact-feed-points powerup-compact-spare-map \
	power-powerup-views power-powerup-base-digest power-powerup-spare-map
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(BUILD) -D eco=$(ECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(SPARES_CONFIG) -D build=$(BUILD) -D eco=$(ECO_BUILD) -D spares=$(SPARES_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) spares-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -D build=$(BUILD) -D eco=$(ECO_BUILD) -D spares=$(SPARES_BUILD) \
	  -D metal=$(METAL_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) metal-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(COMPACT_CONFIG) -D build=$(BUILD) -D metal=$(METAL_BUILD) -D compact=$(COMPACT_BUILD) \
	  $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) compact-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(CMETAL_CONFIG) -D build=$(BUILD) -D metal=$(METAL_BUILD) -D compact=$(COMPACT_BUILD) \
	  -D cmetal=$(CMETAL_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) compact-metal-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(CPORTS_CONFIG) -D build=$(BUILD) -D cports=$(CPORTS_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) ports-compact-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(POWER_CONFIG) -D power=$(POWER_BUILD) -D layout=$(POWER_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(CRESETS_CONFIG) -D build=$(BUILD) -D cresets=$(CRESETS_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) resets-compact-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(PRESETS_CONFIG) -D power=$(PRESETS_BUILD) -D layout=$(PRESETS_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-resets-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(CPOWERUP_CONFIG) -D build=$(BUILD) -D cpowerup=$(CPOWERUP_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) powerup-compact-own-checks BUILD=$(BUILD) || status=1; \
	$(SIGNOFF) run $(PPOWERUP_CONFIG) -D power=$(PPOWERUP_BUILD) -D layout=$(PPOWERUP_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) power-powerup-own-checks BUILD=$(BUILD) || status=1; \
	exit $$status

# The project's own checks on the final layout. They have no prerequisites, so that they judge
# the built files as they stand (also in a copied build, whose stamps would remake every stage).
check-scan-shift:
	python3 scripts/check_scan_shift.py $(OUT)/6_final.v $(if $(SPARES),--spares $(SPARES)) $(if $(USED),--used $(USED))

# bus variants of the four-state reset check (scripts/check_reset_x.py --variants)
RESET_X_VARIANTS ?= tied

check-reset-x:
	python3 scripts/check_reset_x.py $(SYNTH)/pmud.v $(OUT)/6_final.v

check-targets:
	python3 scripts/check_targets.py $(OUT)/6_final.v --synth $(SYNTH)/pmud.v

# the bench with the assertions bound into the RTL, which the sign-off's bench may not hold
check-assertions:
	python3 scripts/check_assertions.py

# the sequence n_cs mutant that the main bench cannot catch, proved equivalent at pmud_control's outputs
prove-ncs-mutant:
	python3 scripts/prove_ncs_mutant.py --work $(OUT)/ncs_proof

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

# small picture of the routed layout for the release notes (Release 1.0), committed with this target as its generator
doc-image: eco
	$(call stage,doc-image) --in $(OUT)/6_final.def flow/image.tcl \
	  --out $(OUT)/pmud_layout.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DEF=$(OUT)/6_final.def \
	  IMAGE_WIDTH=420 IMAGE_PNG=$(OUT)/pmud_layout.png $(VIEWER) flow/image.tcl"
	cp $(OUT)/pmud_layout.png doc/pmud_layout.png

# two-copy figures of the integration notes for 1.0 and 2.0, from the committed LEFs and the built layouts
.PHONY: mirror-figures
mirror-figures:
	python3 scripts/mirror_figures.py --lef views/pmud.lef --def $(OUT)/6_final.def --settings flow/settings.tcl \
	  --platform $(PLATFORM_DIR) --release 1.0
	python3 scripts/mirror_figures.py --lef views/compact/pmud.lef --def $(COMPACT_OUT)/6_final.def \
	  --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR) --release 2.0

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

# top-level harness: the views in HARNESS_VIEWS placed, routed and timed as the SoC will, each corner
# in a session of its own, against flat timing of the block's ports on the routed layout in BLOCK
# (views/eco with build/pmud_eco for release 1.1). It fails where the views give more margin than
# the flat timing by over HARNESS_TOLERANCE ps in a port group.
HARNESS_VIEWS ?= views
BLOCK ?= $(BUILD)
HARNESS ?= $(abspath $(BLOCK))_harness
HARNESS_LAYERS ?= M1-M7
HARNESS_TOLERANCE ?= 5
BLOCK_OUT = $(abspath $(BLOCK))
HARNESS_LEF = $(HARNESS_VIEWS)/pmud.lef
harness_stage = python3 scripts/stage.py $(1) --build $(HARNESS) --env PLATFORM_DIR THREADS
HARNESS_TIMING = flow/harness_timing.tcl constraints/pmud_harness.sdc constraints/pmud_clocks.tcl
FLAT_INPUTS = $(BLOCK_OUT)/6_final.odb $(BLOCK_OUT)/6_final.spef flow/setup.tcl flow/settings.tcl $(SDC_FILES)
FLAT_RUN = BUILD_DIR=$(BLOCK_OUT) SCRATCH_DIR=$(HARNESS)/scratch HARNESS_DIR=$(HARNESS) STAGE_INPUT=6_final.odb SDC=$(FUNC_SDC)

# flat timing and reference registers of one corner: $(1) slow or fast, $(2) ss or ff
define harness_flat
	$(call harness_stage,harness-flat-$(2)) --in $(FLAT_INPUTS) flow/harness_flat.tcl \
	  --out $(HARNESS)/flat_$(1).tsv $(HARNESS)/reference_$(1).tcl -- \
	  "CORNERS=$(1) $(FLAT_RUN) $(LAYOUT) flow/harness_flat.tcl"
	$(call harness_stage,harness-reference-$(2)) --in $(FLAT_INPUTS) $(HARNESS)/reference_$(1).tcl flow/harness_reference.tcl \
	  --out $(HARNESS)/block_reference_$(1).tcl -- \
	  "CORNERS=$(1) $(FLAT_RUN) $(LAYOUT) flow/harness_reference.tcl"
endef

# the harness at one corner with that corner's Liberty: $(1) slow or fast, $(2) ss or ff
define harness_corner
	$(call harness_stage,harness-$(2)) --in $(HARNESS)/harness_routed.odb $(HARNESS)/block_reference_$(1).tcl $(HARNESS)/flat_$(1).tsv \
	  $(HARNESS_VIEWS)/pmud_$(2).lib $(HARNESS_TIMING) --out $(HARNESS)/harness_$(1).tsv -- \
	  "CORNERS=$(1) HARNESS_DIR=$(HARNESS) BLOCK_LIBERTY=$(HARNESS_VIEWS)/pmud_$(2).lib \
	  HARNESS_REFERENCE=$(HARNESS)/block_reference_$(1).tcl SDC=constraints/pmud_harness.sdc $(LAYOUT) flow/harness_timing.tcl"
endef

harness:
	mkdir -p $(HARNESS)
	$(call harness_stage,harness-netlist) --in $(HARNESS_LEF) $(HARNESS_VIEWS)/pmud_ss.lib scripts/harness_netlist.py \
	  --out $(HARNESS)/pmud_harness.v $(HARNESS)/pins.tsv -- \
	  "python3 scripts/harness_netlist.py --lef $(HARNESS_LEF) --liberty $(HARNESS_VIEWS)/pmud_ss.lib \
	  --out $(HARNESS)/pmud_harness.v --pins $(HARNESS)/pins.tsv"
	$(call harness_stage,harness-layout) --in $(HARNESS)/pmud_harness.v $(HARNESS_LEF) $(HARNESS_VIEWS)/pmud_ss.lib \
	  flow/harness_layout.tcl --out $(HARNESS)/harness_routed.odb $(HARNESS)/reports/route.txt -- \
	  "HARNESS_DIR=$(HARNESS) BLOCK_LEF=$(HARNESS_LEF) BLOCK_LIBERTY=$(HARNESS_VIEWS)/pmud_ss.lib \
	  HARNESS_LAYERS=$(HARNESS_LAYERS) $(LAYOUT) flow/harness_layout.tcl"
	@cat $(HARNESS)/reports/route.txt
	$(call harness_flat,slow,ss)
	$(call harness_flat,fast,ff)
	$(call harness_corner,slow,ss)
	$(call harness_corner,fast,ff)
	python3 scripts/harness_compare.py $(HARNESS) --tolerance $(HARNESS_TOLERANCE) --out $(HARNESS)/comparison.txt \
	  --source "make harness HARNESS_VIEWS=$(HARNESS_VIEWS) BLOCK=$(BLOCK)"

# The same views in a top that holds only the block, with the block's drivers, loads and budgets
# and propagated clocks, against the same flat timing: the like-for-like reading of the views.
define views_top_corner
	$(call harness_stage,views-top-$(2)) --in $(HARNESS)/pmud_top.v $(HARNESS)/reference_$(1).tcl \
	  $(HARNESS_VIEWS)/pmud_$(2).lib flow/block_top.tcl constraints/pmud_block_top.sdc constraints/pmud_clocks.tcl \
	  --out $(HARNESS)/top_$(1).tsv -- \
	  "CORNERS=$(1) HARNESS_DIR=$(HARNESS) BLOCK_LIBERTY=$(HARNESS_VIEWS)/pmud_$(2).lib \
	  HARNESS_REFERENCE=$(HARNESS)/reference_$(1).tcl SDC=constraints/pmud_block_top.sdc $(LAYOUT) flow/block_top.tcl"
endef

views-top:
	mkdir -p $(HARNESS)
	$(call harness_stage,views-top-netlist) --in $(HARNESS_LEF) scripts/block_top.py scripts/harness_netlist.py \
	  --out $(HARNESS)/pmud_top.v $(HARNESS)/top_pins.tsv -- \
	  "python3 scripts/block_top.py --lef $(HARNESS_LEF) --out $(HARNESS)/pmud_top.v --pins $(HARNESS)/top_pins.tsv"
	$(call harness_flat,slow,ss)
	$(call harness_flat,fast,ff)
	$(call views_top_corner,slow,ss)
	$(call views_top_corner,fast,ff)
	python3 scripts/harness_compare.py $(HARNESS) --views top --tolerance $(HARNESS_TOLERANCE) \
	  --out $(HARNESS)/comparison_top.txt --source "make views-top HARNESS_VIEWS=$(HARNESS_VIEWS) BLOCK=$(BLOCK)"

# release 1.1 sources: a patched copy of the tracked design, bench, model and cases
ECO_BUILD = $(BUILD)_eco
ECO_PATCH ?= eco/pmud_eco.patch
ECO_SOURCES = design.json rtl tb model tests
ECO_FILES := $(shell git ls-files -- $(ECO_SOURCES))

eco-source:
	@python3 scripts/stage.py eco-source --build $(abspath $(ECO_BUILD)) \
	  --in $(ECO_PATCH) eco/make_copy.py $(ECO_FILES) --out $(ECO_BUILD)/src/design.json -- \
	  "python3 eco/make_copy.py --patch $(ECO_PATCH) --out $(ECO_BUILD)/src $(ECO_SOURCES)"

# Release 1.1: the ECO on the routed 1.0 layout, in a build folder of its own. The patched copy is
# synthesized whole; the change's registers and their cones are copied from that netlist into the
# 1.0 database by name, and every 1.0 cell stays where it is.
ECO_OUT = $(abspath $(ECO_BUILD))
ECO_SYNTH = $(ECO_OUT)/synth
ECO_CONFIG ?= signoff/pmud_eco.toml
eco_stage = python3 scripts/stage.py $(1) --build $(ECO_OUT) --env PLATFORM_DIR THREADS
eco_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/src/design.json)
# the registers that the change adds or gives a new next state, by their synthesized names
ECO_REGISTERS = 'u_decide\.s[4-7]_reference\[[0-9]+\].*' 'u_decide\.res_data\[(1[6-9]|2[0-9]|30)\].*'
ECO_STRIP = 'u_decide\.res_data.*'

eco-synth: eco-source
	$(call eco_stage,synth) --in $(eco_rtl) tools/synth.tcl scripts/synth_units.py $(SDC_FILES) \
	  --out $(ECO_SYNTH)/pmud.v $(ECO_SYNTH)/units.txt $(ECO_SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(ECO_SYNTH) && SYNTH_DIR=$(ECO_SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(eco_rtl)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(ECO_SYNTH)/pmud_hier.v $(ECO_SYNTH)/cells_by_module.txt \
	  --sync-list $(ECO_SYNTH)/synchronizers.txt > $(ECO_SYNTH)/units.txt"

eco-layout: eco eco-synth
	$(call eco_stage,eco-patch) --in $(ECO_SYNTH)/pmud.v $(SYNTH)/pmud.v scripts/eco_patch.py \
	  --out $(ECO_OUT)/eco_patch.tcl -- \
	  "python3 scripts/eco_patch.py --new $(ECO_SYNTH)/pmud.v --old $(SYNTH)/pmud.v --lef $(PLATFORM_LEF) \
	  --rebuild $(ECO_REGISTERS) --region $(ECO_STRIP) --out $(ECO_OUT)/eco_patch.tcl"
	$(call eco_stage,eco-layout) --in $(OUT)/6_final.odb $(ECO_OUT)/eco_patch.tcl flow/eco_reference.tcl \
	  flow/reports.tcl $(FLOW_COMMON) \
	  --out $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.spef $(ECO_OUT)/6_final.sdc -- \
	  "BUILD_DIR=$(ECO_OUT) ECO_BASE=$(OUT) ECO_PATCH=$(ECO_OUT)/eco_patch.tcl SDC=$(LAYOUT_SDC) \
	  $(LAYOUT) flow/eco_reference.tcl"
	@grep "cells added" $(ECO_OUT)/reports/eco_changes.txt; head -2 $(ECO_OUT)/reports/final_slack.txt

eco-gds: eco-layout
	$(call gds_of,$(ECO_OUT),eco_stage)

eco-views: eco-gds
	$(call views_of,$(ECO_OUT),eco_stage,eco-views)

eco-base-digest: eco-layout
	$(call digest_of,$(ECO_OUT),eco_stage,eco-base-digest)

# the ECO's routed netlist against the patched RTL
eco-equiv: eco-layout
	$(call eco_stage,equiv) --in $(ECO_OUT)/6_final.v $(eco_rtl) tools/equiv.py --out $(ECO_OUT)/equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(ECO_OUT)/6_final.v --stages $(ECO_SYNTH)/stages --work $(ECO_OUT)/equiv $(eco_rtl)"

# the stage table of the ECO layout, for its run record
eco-stage-table: eco-layout
	$(call eco_stage,stage-paths) --in $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.spef flow/stage_paths.tcl flow/load.tcl \
	  flow/setup.tcl flow/settings.tcl $(SDC_FILES) --out $(ECO_OUT)/reports/stage_paths.tsv -- \
	  "STAGE_INPUT=6_final.odb BUILD_DIR=$(ECO_OUT) SDC=$(FUNC_SDC) $(LAYOUT) flow/stage_paths.tcl"
	python3 scripts/stage_table.py $(ECO_OUT)/reports/stage_paths.tsv --map $(STAGE_MAP) \
	  --run "ECO layout of $(STAGE_RUN)" --out $(ECO_OUT)/reports/stage_table.rst

# the ECO's committed LEF and Liberty, in a folder of their own
eco-update-views: eco-views eco-base-digest
	mkdir -p views/eco
	cp $(ECO_OUT)/views/pmud.lef $(ECO_OUT)/views/pmud_ss.lib $(ECO_OUT)/views/pmud_ff.lib $(ECO_OUT)/views/pmud.base views/eco/

# the project's own checks on the ECO layout and its patched copy, each run even after another failed
ECO_CHAIN_FLOPS = 15
ECO_OWN_CHECKS = check-scan-shift check-reset-x check-targets
eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check on the ECO layout"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(ECO_BUILD) || failed="$$failed $$check"; \
	done; \
	echo "== check-assertions on the patched copy"; \
	python3 scripts/check_assertions.py --config $(ECO_CONFIG) --work $(ECO_OUT)/assertions || failed="$$failed check-assertions"; \
	echo "== check-floorplan-eco"; \
	$(MAKE) --no-print-directory check-floorplan-eco BUILD=$(BUILD) || failed="$$failed check-floorplan-eco"; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-own-checks: all passed"

# Release 1.2: spare cell groups on the routed 1.1 layout, in a build folder of its own. Every 1.1
# cell stays where it is, and only the spares' tie nets are routed.
SPARES_BUILD = $(BUILD)_spares
SPARES_OUT = $(abspath $(SPARES_BUILD))
spares_stage = python3 scripts/stage.py $(1) --build $(SPARES_OUT) --env PLATFORM_DIR THREADS
SPARE_MAP = python3 scripts/spare_map.py
SPARES_CONFIG ?= signoff/pmud_spares.toml

spare-plan: eco-layout
	$(call spares_stage,spare-plan) --in $(ECO_OUT)/6_final.def scripts/spare_map.py flow/settings.tcl $(STAGE_MAP) \
	  --out $(SPARES_OUT)/spare_plan.json $(SPARES_OUT)/spare_plan.tcl -- \
	  "$(SPARE_MAP) plan --base $(ECO_OUT)/6_final.def --lef $(PLATFORM_LEF) --out $(SPARES_OUT)/spare_plan.json"
	@grep -A1 '^planned' $(SPARES_OUT)/logs/spare-plan.log || true

spares: spare-plan
	$(call spares_stage,spares) --in $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.spef $(SPARES_OUT)/spare_plan.tcl \
	  flow/spares.tcl flow/reports.tcl $(FLOW_COMMON) \
	  --out $(SPARES_OUT)/6_final.odb $(SPARES_OUT)/6_final.def $(SPARES_OUT)/6_final.v $(SPARES_OUT)/6_final.spef \
	  $(SPARES_OUT)/6_final.sdc $(SPARES_OUT)/reports/spare_changes.txt -- \
	  "BUILD_DIR=$(SPARES_OUT) SPARES_BASE=$(ECO_OUT) SPARES_PLAN=$(SPARES_OUT)/spare_plan.tcl SDC=$(LAYOUT_SDC) \
	  $(LAYOUT) flow/spares.tcl"
	@grep -E '^(spare groups|setup|hold|nets rerouted|worst hold)' $(SPARES_OUT)/reports/spare_changes.txt

# the spare map of the spared layout, and its document and picture for a commit
spare-map: spares
	$(call spares_stage,spare-map) --in $(SPARES_OUT)/6_final.def $(SPARES_OUT)/spare_plan.json \
	  $(SPARES_OUT)/reports/spare_changes.txt scripts/spare_map.py flow/unit_image.py \
	  --out $(SPARES_OUT)/spare_map.json $(SPARES_OUT)/spare_map.rst $(SPARES_OUT)/pmud_spares.png \
	  $(SPARES_OUT)/spare_count.toml -- \
	  "$(SPARE_MAP) map --def $(SPARES_OUT)/6_final.def --plan $(SPARES_OUT)/spare_plan.json \
	  --changes $(SPARES_OUT)/reports/spare_changes.txt --lef $(PLATFORM_LEF) --out $(SPARES_OUT)"
	@tail -3 $(SPARES_OUT)/logs/spare-map.log

# leakage of the spare cells at each corner, from the kit's Liberty
spare-leakage: spare-map
	python3 scripts/spare_leakage.py $(SPARES_OUT)/spare_map.json --platform $(PLATFORM_DIR)

spare-map-doc: spare-map
	cp $(SPARES_OUT)/spare_map.rst doc/spare_map.rst
	cp $(SPARES_OUT)/pmud_spares.png doc/pmud_spares.png
	cp $(SPARES_OUT)/spare_count.toml signoff/pmud_spares.count.toml

# the spared netlist against the patched RTL: the spares add no function
spares-equiv: spares eco-synth
	$(call spares_stage,equiv) --in $(SPARES_OUT)/6_final.v $(eco_rtl) tools/equiv.py --out $(SPARES_OUT)/equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(SPARES_OUT)/6_final.v --stages $(ECO_SYNTH)/stages --work $(SPARES_OUT)/equiv $(eco_rtl)"

spares-gds: spares
	$(call gds_of,$(SPARES_OUT),spares_stage)

spares-views: spares-gds
	$(call views_of,$(SPARES_OUT),spares_stage,spares-views)

spares-base-digest: spares
	$(call digest_of,$(SPARES_OUT),spares_stage,spares-base-digest)

# the worst setup slack at SS of the control, the sequence generator and the context on the
# spared layout, for the specification's table of slack that a metal-only change may use
spares-unit-slack: spares
	$(call spares_stage,stage-paths) --in $(SPARES_OUT)/6_final.odb $(SPARES_OUT)/6_final.spef flow/stage_paths.tcl \
	  flow/load.tcl flow/setup.tcl flow/settings.tcl $(SDC_FILES) --out $(SPARES_OUT)/reports/stage_paths.tsv -- \
	  "STAGE_INPUT=6_final.odb BUILD_DIR=$(SPARES_OUT) SDC=$(FUNC_SDC) $(LAYOUT) flow/stage_paths.tcl"
	python3 scripts/unit_slack.py $(SPARES_OUT)/reports/stage_paths.tsv --unit 'sequence=u_control\.u_sequence\.' \
	  --unit 'control=u_control\.' --unit 'context=u_context\.'

# the spared layout's committed LEF, Liberty and base digest, in a folder of their own
spares-update-views: spares-views spares-base-digest
	mkdir -p views/spares
	cp $(SPARES_OUT)/views/pmud.lef $(SPARES_OUT)/views/pmud_ss.lib $(SPARES_OUT)/views/pmud_ff.lib \
	  $(SPARES_OUT)/views/pmud.base views/spares/

# floorplan and scan targets on the ECO's routed DEF, with the ECO's chain allowance
check-floorplan-eco:
	python3 scripts/check_floorplan.py --def $(ECO_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --eco-flops $(ECO_CHAIN_FLOPS)

# Release 1.2: the own checks of the spared layout, which read its spare map. The spare flops are
# tied low and in no chain, so the scan checks take the map's flop list and planned count.
SPARES_MAP_FILE = $(SPARES_OUT)/spare_map.json

check-floorplan-spares:
	python3 scripts/check_floorplan.py --def $(SPARES_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --eco-flops $(ECO_CHAIN_FLOPS) --spares $(SPARES_MAP_FILE)

check-spare-map:
	python3 scripts/check_spare_map.py --def $(SPARES_OUT)/6_final.def --netlist $(SPARES_OUT)/6_final.v \
	  --map $(SPARES_MAP_FILE) --settings flow/settings.tcl --platform $(PLATFORM_DIR)

SPARES_OWN_CHECKS = check-floorplan-spares check-spare-map
spares-own-checks:
	@failed=""; \
	echo "== check-scan-shift on the spared layout"; \
	$(MAKE) --no-print-directory check-scan-shift BUILD=$(SPARES_BUILD) SPARES=$(SPARES_MAP_FILE) \
	  || failed="$$failed check-scan-shift"; \
	for check in check-reset-x check-targets; do \
	  echo "== $$check on the spared layout"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(SPARES_BUILD) SYNTH=$(ECO_SYNTH) || failed="$$failed $$check"; \
	done; \
	for check in $(SPARES_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "spares-own-checks: failed:$$failed"; exit 1; fi; \
	echo "spares-own-checks: all passed"

# Release 1.3: the bank selection fixed in metal on the routed 1.2 layout. The copy is the 1.1
# copy with the 1.3 patch applied after it, and it is synthesized whole for the equivalence check.
METAL_BUILD = $(BUILD)_metal
METAL_OUT = $(abspath $(METAL_BUILD))
METAL_SYNTH = $(METAL_OUT)/synth
METAL_PATCH ?= eco/pmud_metal.patch
METAL_CONFIG ?= signoff/pmud_metal.toml
metal_stage = python3 scripts/stage.py $(1) --build $(METAL_OUT) --env PLATFORM_DIR THREADS
metal_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_BUILD)/src/design.json)

metal-source:
	@python3 scripts/stage.py metal-source --build $(METAL_OUT) \
	  --in $(ECO_PATCH) $(METAL_PATCH) eco/make_copy.py $(ECO_FILES) --out $(METAL_BUILD)/src/design.json -- \
	  "python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --out $(METAL_BUILD)/src $(ECO_SOURCES)"

metal-synth: metal-source
	$(call metal_stage,synth) --in $(metal_rtl) tools/synth.tcl scripts/synth_units.py $(SDC_FILES) \
	  --out $(METAL_SYNTH)/pmud.v $(METAL_SYNTH)/units.txt $(METAL_SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(METAL_SYNTH) && SYNTH_DIR=$(METAL_SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(metal_rtl)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(METAL_SYNTH)/pmud_hier.v $(METAL_SYNTH)/cells_by_module.txt \
	  --sync-list $(METAL_SYNTH)/synchronizers.txt > $(METAL_SYNTH)/units.txt"

# the mapping table applied to the routed 1.2 netlist, and the used spares
METAL_TABLE = eco/metal_map.tsv
metal-netlist: spares
	$(call metal_stage,metal-netlist) --in $(METAL_TABLE) $(SPARES_OUT)/6_final.v $(SPARES_OUT)/spare_map.json \
	  scripts/metal_netlist.py --out $(METAL_OUT)/edited_1_2.v $(METAL_OUT)/used_spares.json $(METAL_OUT)/metal_count.toml -- \
	  "python3 scripts/metal_netlist.py --table $(METAL_TABLE) --netlist $(SPARES_OUT)/6_final.v \
	  --spare-map $(SPARES_OUT)/spare_map.json --out $(METAL_OUT)/edited_1_2.v --used $(METAL_OUT)/used_spares.json \
	  --count $(METAL_OUT)/metal_count.toml"

# the edited 1.2 netlist against the resynthesized 1.3 netlist, before any layout step
metal-netlist-equiv: metal-netlist metal-synth
	$(call metal_stage,netlist-equiv) --in $(METAL_OUT)/edited_1_2.v $(METAL_SYNTH)/pmud.v $(metal_rtl) tools/equiv.py \
	  --out $(METAL_OUT)/netlist_equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(METAL_OUT)/edited_1_2.v --golden $(METAL_SYNTH)/pmud.v \
	  --stages $(METAL_SYNTH)/stages --work $(METAL_OUT)/netlist_equiv $(metal_rtl)"

# The metal-only change on the routed 1.2 database: the table applied, every other wire held while
# the changed nets are routed, their routes spliced back, and the result extracted and reported.
metal-eco: metal-netlist-equiv
	$(call metal_stage,metal-edit) --in $(SPARES_OUT)/6_final.odb $(METAL_TABLE) flow/metal_edit.tcl $(FLOW_COMMON) \
	  --out $(METAL_OUT)/metal_edit.def -- \
	  "BUILD_DIR=$(METAL_OUT) METAL_BASE=$(SPARES_OUT) METAL_TABLE=$(METAL_TABLE) $(LAYOUT) flow/metal_edit.tcl"
	$(call metal_stage,metal-hold) --in $(METAL_OUT)/metal_edit.def $(METAL_OUT)/used_spares.json scripts/metal_route.py \
	  --out $(METAL_OUT)/metal_hold.def -- \
	  "python3 scripts/metal_route.py hold $(METAL_OUT)/metal_edit.def --used $(METAL_OUT)/used_spares.json \
	  --out $(METAL_OUT)/metal_hold.def"
	$(call metal_stage,metal-route) --in $(METAL_OUT)/metal_hold.def flow/metal_route.tcl $(FLOW_COMMON) \
	  --out $(METAL_OUT)/metal_routed.def -- \
	  "BUILD_DIR=$(METAL_OUT) $(LAYOUT) flow/metal_route.tcl"
	$(call metal_stage,metal-splice) --in $(METAL_OUT)/metal_edit.def $(METAL_OUT)/metal_routed.def \
	  $(METAL_OUT)/used_spares.json scripts/metal_route.py --out $(METAL_OUT)/metal_spliced.def -- \
	  "python3 scripts/metal_route.py splice $(METAL_OUT)/metal_edit.def $(METAL_OUT)/metal_routed.def \
	  --used $(METAL_OUT)/used_spares.json --out $(METAL_OUT)/metal_spliced.def"
	$(call metal_stage,metal-final) --in $(METAL_OUT)/metal_spliced.def $(METAL_OUT)/used_spares.json \
	  flow/metal_final.tcl flow/reports.tcl $(FLOW_COMMON) \
	  --out $(METAL_OUT)/6_final.odb $(METAL_OUT)/6_final.def $(METAL_OUT)/6_final.v $(METAL_OUT)/6_final.spef \
	  $(METAL_OUT)/6_final.sdc $(METAL_OUT)/reports/metal_changes.txt -- \
	  "BUILD_DIR=$(METAL_OUT) METAL_USED=$(METAL_OUT)/used_spares.json SDC=$(LAYOUT_SDC) $(LAYOUT) flow/metal_final.tcl"
	$(call metal_stage,metal-layers) --in $(SPARES_OUT)/6_final.def $(METAL_OUT)/6_final.def scripts/metal_route.py \
	  scripts/base_digest.py --out $(METAL_OUT)/reports/metal_layers.json $(METAL_OUT)/reports/metal_base.txt -- \
	  "python3 scripts/metal_route.py layers $(SPARES_OUT)/6_final.def $(METAL_OUT)/6_final.def \
	  --out $(METAL_OUT)/reports/metal_layers.json \
	  && python3 scripts/base_digest.py $(METAL_OUT)/6_final.def --target 'make metal-eco' \
	  --out $(METAL_OUT)/reports/metal_base.txt \
	  && python3 scripts/base_digest.py $(SPARES_OUT)/6_final.def --target 'make metal-eco' \
	  --out $(METAL_OUT)/reports/spares_base.txt \
	  && diff -q $(METAL_OUT)/reports/metal_base.txt $(METAL_OUT)/reports/spares_base.txt"
	@head -2 $(METAL_OUT)/reports/metal_changes.txt

metal-gds: metal-eco
	$(call gds_of,$(METAL_OUT),metal_stage)

metal-views: metal-gds
	$(call views_of,$(METAL_OUT),metal_stage,metal-views)

metal-base-digest: metal-eco
	$(call digest_of,$(METAL_OUT),metal_stage,metal-base-digest)

# the metal-only layout's committed LEF, Liberty and base digest, in a folder of their own
metal-update-views: metal-views metal-base-digest
	mkdir -p views/metal
	cp $(METAL_OUT)/views/pmud.lef $(METAL_OUT)/views/pmud_ss.lib $(METAL_OUT)/views/pmud_ff.lib \
	  $(METAL_OUT)/views/pmud.base views/metal/

# The known fault of releases 1.0 to 1.2: the 1.3 bench and cases on the 1.2 RTL. The target passes
# when the commit run fails on a word or STATUS read that no allowed order explains.
FAULT_BUILD = $(BUILD)_fault
bench-known-fault: metal-source eco-source
	rm -rf $(FAULT_BUILD)/src
	python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --out $(FAULT_BUILD)/src $(ECO_SOURCES)
	cp $(ECO_BUILD)/src/rtl/*.sv $(FAULT_BUILD)/src/rtl/
	@if $(SIGNOFF) run $(METAL_CONFIG) --only design,bench -D metal=$(FAULT_BUILD) -D build=$(BUILD) \
	  -D eco=$(ECO_BUILD) -D spares=$(SPARES_BUILD) --out $(FAULT_BUILD)/signoff > $(FAULT_BUILD)/bench.log 2>&1; then \
	  echo "bench-known-fault: FAIL  the 1.3 bench passed on the 1.2 RTL"; exit 1; fi
	@grep -E "^(PASS|FAIL) +bench|fits no alternative" $(FAULT_BUILD)/bench.log | head -3
	@grep -q "run/test=commit.*fits no alternative" $(FAULT_BUILD)/bench.log \
	  || { echo "bench-known-fault: FAIL  the bench failed, but not on the commit case's alternatives"; exit 1; }
	@echo "bench-known-fault: PASS  the commit run fails on the 1.2 RTL"

# The walk-queue case on the 1.3 copy, outside the signed-off benches: a damaged PRB's start finds the
# context's four walk jobs busy. Exit 0 is an outcome that the interface allows, 1 the known fault,
# which stays listed, and 2 a case that can't judge, such as one where no start was dropped.
WALK_QUEUE_OUT = $(METAL_OUT)/walk_queue
bench-walk-queue: metal-source
	python3 scripts/walk_queue_case.py run --copy $(METAL_BUILD)/src --work $(WALK_QUEUE_OUT) --simulator "$(SIMULATION)"

# Release 1.3: the own checks of the metal-only layout. The used spares come from the stage's list,
# and the masks are compared with those of 1.2 layer by layer.
METAL_USED_FILE = $(METAL_OUT)/used_spares.json

check-floorplan-metal:
	python3 scripts/check_floorplan.py --def $(METAL_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --eco-flops $(ECO_CHAIN_FLOPS) \
	  --spares $(SPARES_MAP_FILE) --used $(METAL_USED_FILE)

check-spare-map-metal:
	python3 scripts/check_spare_map.py --def $(METAL_OUT)/6_final.def --netlist $(METAL_OUT)/6_final.v \
	  --map $(SPARES_MAP_FILE) --settings flow/settings.tcl --platform $(PLATFORM_DIR) --used $(METAL_USED_FILE) \
	  --used-report $(METAL_OUT)/spare_use.rst

# close-up of the 1.3 change around the swap logic, for the release notes (Release 1.3)
metal-image: metal-eco
	python3 flow/patch_image.py $(METAL_OUT)/6_final.def doc/pmud_metal.png --used $(METAL_USED_FILE) \
	  --lef $(PLATFORM_LEF) --window 105 88 140 112

# the spare map of 1.3: the used spares and what each group has left, for a commit
metal-spare-use-doc: check-spare-map-metal
	cp $(METAL_OUT)/spare_use.rst doc/spare_use.rst

compare-masks:
	$(PYTHON_EXE) scripts/compare_masks.py $(SPARES_OUT)/6_final.gds $(METAL_OUT)/6_final.gds \
	  --report $(METAL_OUT)/reports/masks.txt

METAL_OWN_CHECKS = check-floorplan-metal check-spare-map-metal compare-masks
metal-own-checks:
	@failed=""; \
	echo "== check-scan-shift on the metal-only layout"; \
	$(MAKE) --no-print-directory check-scan-shift BUILD=$(METAL_BUILD) SPARES=$(SPARES_MAP_FILE) USED=$(METAL_USED_FILE) \
	  || failed="$$failed check-scan-shift"; \
	for check in check-reset-x check-targets; do \
	  echo "== $$check on the metal-only layout"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(METAL_BUILD) SYNTH=$(METAL_SYNTH) || failed="$$failed $$check"; \
	done; \
	echo "== check-assertions on the 1.3 copy"; \
	python3 scripts/check_assertions.py --config $(METAL_CONFIG) --work $(METAL_OUT)/assertions || failed="$$failed check-assertions"; \
	for check in $(METAL_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-own-checks: failed:$$failed"; exit 1; fi; \
	echo "metal-own-checks: all passed"

# the bank selection of the 1.3 control, proved with PRB starts in consecutive cycles
prove-bank-selection: metal-source
	python3 scripts/prove_bank_selection.py --rtl $(METAL_BUILD)/src/rtl --work $(METAL_OUT)/bank_proof

# the three survivors of release 1.3, each proved to change no output, beside a variant that must fail
prove-survivors: metal-source
	python3 scripts/prove_survivors.py --rtl $(METAL_BUILD)/src/rtl --work $(METAL_OUT)/survivor_proofs

# the walk patch of release 2.1 proved to change no output of the framer, context and control while no
# start is dropped, beside variants that must fail
.PHONY: prove-walk prove-ncs-mutant-walk
prove-walk: metal-source walk-source
	python3 scripts/prove_walk.py --rtl13 $(METAL_BUILD)/src/rtl --rtl21 $(CMETAL_BUILD)/src/rtl \
	  --work $(CMETAL_OUT)/walk_proof

# the sequence n_cs mutant on the 1.3 control, with consecutive starts allowed
prove-ncs-mutant-metal: metal-source
	python3 scripts/prove_ncs_mutant.py --rtl $(METAL_BUILD)/src/rtl --consecutive-starts --work $(METAL_OUT)/ncs_proof

# the same on the 2.1 control, whose overflow flag also takes walk_drop
prove-ncs-mutant-walk: walk-source
	python3 scripts/prove_ncs_mutant.py --rtl $(CMETAL_BUILD)/src/rtl --consecutive-starts --work $(CMETAL_OUT)/ncs_proof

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
	rm -rf $(OUT) $(abspath $(ECO_BUILD)) $(abspath $(SPARES_BUILD)) $(METAL_OUT) $(COMPACT_OUT) $(CMETAL_OUT) $(POWER_OUT) \
	  $(abspath $(CRESETS_BUILD)) $(abspath $(PRESETS_BUILD)) $(abspath $(CPOWERUP_BUILD)) $(abspath $(PPOWERUP_BUILD))

# Release 2.0: the resynthesized 1.3 netlist laid out again in the compact outline, with settings
# of its own. The base layout's stages run under base/, and the spared layout, which is signed
# off and handed over, lands at the top of the build folder.
# The same targets lay out release 2.2 in a build folder of its own (the ports-compact-* targets below
# set the variables of this block).
COMPACT_BUILD ?= $(BUILD)_compact
COMPACT_OUT = $(abspath $(COMPACT_BUILD))
COMPACT_BASE = $(COMPACT_OUT)/base
COMPACT_SETTINGS = flow/settings_compact.tcl
COMPACT_CONFIG ?= signoff/pmud_compact.toml
COMPACT_SOURCE ?= metal-synth
COMPACT_NETLIST ?= $(METAL_SYNTH)
COMPACT_SRC ?= $(METAL_BUILD)/src
COMPACT_RELEASE ?= 2.0
COMPACT_PREFIX ?=
# the grid's additions of a layout in this outline (2.2), beside its settings
COMPACT_GRID ?=
COMPACT_IMAGE ?= doc/pmud_compact_layout.png
COMPACT_UNITS ?= doc/pmud_compact_units.png
compact_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(COMPACT_SRC)/design.json)
COMPACT_COMMON = flow/setup.tcl $(COMPACT_SETTINGS) flow/load.tcl $(SDC_FILES)
compact_stage = python3 scripts/stage.py $(1) --build $(COMPACT_BASE) --env PLATFORM_DIR THREADS
compact_top_stage = python3 scripts/stage.py $(1) --build $(COMPACT_OUT) --env PLATFORM_DIR THREADS
COMPACT_RUN = LAYOUT_SETTINGS=$(COMPACT_SETTINGS) BUILD_DIR=$(COMPACT_BASE) SDC=$(LAYOUT_SDC) $(LAYOUT)

compact-floorplan: $(COMPACT_SOURCE)
	$(call compact_stage,floorplan) --in $(COMPACT_NETLIST)/pmud.v flow/floorplan.tcl $(COMPACT_COMMON) \
	  --out $(COMPACT_BASE)/2_1_floorplan.odb -- \
	  "SYNTH_NETLIST=$(COMPACT_NETLIST)/pmud.v $(COMPACT_RUN) flow/floorplan.tcl"
	@cat $(COMPACT_BASE)/reports/floorplan.txt

compact-scan: compact-floorplan
	$(call compact_stage,scan) --in $(COMPACT_BASE)/2_1_floorplan.odb $(COMPACT_NETLIST)/synchronizers.txt \
	  flow/scan_swap.tcl $(COMPACT_COMMON) --out $(COMPACT_BASE)/2_2_scan.odb -- \
	  "STAGE_INPUT=2_1_floorplan.odb SYNC_LIST=$(COMPACT_NETLIST)/synchronizers.txt $(COMPACT_RUN) flow/scan_swap.tcl"

compact-power: compact-scan
	$(call compact_stage,power) --in $(COMPACT_BASE)/2_2_scan.odb flow/power.tcl flow/power_grid.tcl $(COMPACT_GRID) \
	  $(COMPACT_COMMON) --out $(COMPACT_BASE)/2_3_power.odb -- \
	  "STAGE_INPUT=2_2_scan.odb $(if $(COMPACT_GRID),GRID_SETTINGS=$(COMPACT_GRID) )$(COMPACT_RUN) flow/power.tcl"

compact-place: compact-power
	$(call compact_stage,place) --in $(COMPACT_BASE)/2_3_power.odb flow/place.tcl flow/scan_stitch.tcl \
	  flow/pins_compact.tcl flow/pins_west.tcl views/pmud.lef $(COMPACT_COMMON) \
	  --out $(COMPACT_BASE)/3_place.odb $(COMPACT_BASE)/3_place.def $(COMPACT_BASE)/3_place.v -- \
	  "STAGE_INPUT=2_3_power.odb $(COMPACT_RUN) flow/place.tcl"
	@cat $(COMPACT_BASE)/reports/place_slack.txt

compact-cts: compact-place
	$(call compact_stage,cts) --in $(COMPACT_BASE)/3_place.odb flow/cts.tcl flow/reports.tcl $(COMPACT_COMMON) \
	  --out $(COMPACT_BASE)/4_cts.odb -- \
	  "STAGE_INPUT=3_place.odb $(COMPACT_RUN) flow/cts.tcl"
	@head -3 $(COMPACT_BASE)/reports/cts_slack.txt; head -1 $(COMPACT_BASE)/reports/cts_ports.txt

compact-route: compact-cts
	$(call compact_stage,route) --in $(COMPACT_BASE)/4_cts.odb flow/route.tcl flow/reports.tcl $(COMPACT_COMMON) \
	  --out $(COMPACT_BASE)/5_route.odb $(COMPACT_BASE)/5_route.def -- \
	  "STAGE_INPUT=4_cts.odb $(COMPACT_RUN) flow/route.tcl"
	@cat $(COMPACT_BASE)/reports/route_global.txt

compact-eco: compact-route
	$(call compact_stage,eco) --in $(COMPACT_BASE)/5_route.odb flow/eco.tcl flow/reports.tcl $(COMPACT_COMMON) \
	  --out $(COMPACT_BASE)/6_final.odb $(COMPACT_BASE)/6_final.def $(COMPACT_BASE)/6_final.v \
	  $(COMPACT_BASE)/6_final.spef $(COMPACT_BASE)/6_final.sdc -- \
	  "STAGE_INPUT=5_route.odb $(COMPACT_RUN) flow/eco.tcl"
	@head -3 $(COMPACT_BASE)/reports/final_slack.txt

# Spares on the routed base layout, by the 1.2 stage and rules. They go in last, so that they
# take sites that closure left free and no repair moves or sizes them.
compact-spare-plan: compact-eco
	$(call compact_top_stage,spare-plan) --in $(COMPACT_BASE)/6_final.def scripts/spare_map.py $(COMPACT_SETTINGS) $(STAGE_MAP) \
	  --out $(COMPACT_OUT)/spare_plan.json $(COMPACT_OUT)/spare_plan.tcl -- \
	  "$(SPARE_MAP) plan --base $(COMPACT_BASE)/6_final.def --lef $(PLATFORM_LEF) --settings $(COMPACT_SETTINGS) \
	  --out $(COMPACT_OUT)/spare_plan.json"
	@grep -A1 '^planned' $(COMPACT_OUT)/logs/spare-plan.log || true

compact-spares: compact-spare-plan
	$(call compact_top_stage,spares) --in $(COMPACT_BASE)/6_final.odb $(COMPACT_BASE)/6_final.spef $(COMPACT_OUT)/spare_plan.tcl \
	  flow/spares.tcl flow/reports.tcl $(COMPACT_COMMON) \
	  --out $(COMPACT_OUT)/6_final.odb $(COMPACT_OUT)/6_final.def $(COMPACT_OUT)/6_final.v $(COMPACT_OUT)/6_final.spef \
	  $(COMPACT_OUT)/6_final.sdc $(COMPACT_OUT)/reports/spare_changes.txt -- \
	  "LAYOUT_SETTINGS=$(COMPACT_SETTINGS) BUILD_DIR=$(COMPACT_OUT) SPARES_BASE=$(COMPACT_BASE) \
	  SPARES_PLAN=$(COMPACT_OUT)/spare_plan.tcl SDC=$(LAYOUT_SDC) $(LAYOUT) flow/spares.tcl"
	@grep -E '^(spare groups|setup|hold|nets rerouted|worst hold)' $(COMPACT_OUT)/reports/spare_changes.txt

compact-spare-map: compact-spares
	$(call compact_top_stage,spare-map) --in $(COMPACT_OUT)/6_final.def $(COMPACT_OUT)/spare_plan.json \
	  $(COMPACT_OUT)/reports/spare_changes.txt scripts/spare_map.py flow/unit_image.py \
	  --out $(COMPACT_OUT)/spare_map.json $(COMPACT_OUT)/spare_map.rst $(COMPACT_OUT)/pmud_spares.png \
	  $(COMPACT_OUT)/spare_count.toml -- \
	  "$(SPARE_MAP) map --def $(COMPACT_OUT)/6_final.def --plan $(COMPACT_OUT)/spare_plan.json \
	  --changes $(COMPACT_OUT)/reports/spare_changes.txt --lef $(PLATFORM_LEF) --out $(COMPACT_OUT) \
	  --release $(COMPACT_RELEASE) --base base --target $(COMPACT_PREFIX)compact-spare-map"
	@tail -3 $(COMPACT_OUT)/logs/spare-map.log

compact-gds: compact-spares
	$(call gds_of,$(COMPACT_OUT),compact_top_stage)

compact-views: compact-gds
	$(call views_of,$(COMPACT_OUT),compact_top_stage,$(COMPACT_PREFIX)compact-views,$(COMPACT_SETTINGS))

compact-base-digest: compact-spares
	$(call digest_of,$(COMPACT_OUT),compact_top_stage,$(COMPACT_PREFIX)compact-base-digest)

# the compact layout's committed LEF, Liberty and base digest, in a folder of their own
compact-update-views: compact-views compact-base-digest compact-feed-points
	mkdir -p views/compact
	cp $(COMPACT_OUT)/views/pmud.lef $(COMPACT_OUT)/views/pmud_ss.lib $(COMPACT_OUT)/views/pmud_ff.lib \
	  $(COMPACT_OUT)/views/pmud.base views/compact/
	cp $(COMPACT_OUT)/feed_points.toml signoff/pmud_compact.power.toml

# the spared compact netlist against the 1.3 RTL (2.2: the 2.2 RTL)
compact-equiv: compact-spares $(COMPACT_SOURCE)
	$(call compact_top_stage,equiv) --in $(COMPACT_OUT)/6_final.v $(compact_rtl) tools/equiv.py --out $(COMPACT_OUT)/equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(COMPACT_OUT)/6_final.v --stages $(COMPACT_NETLIST)/stages --work $(COMPACT_OUT)/equiv $(compact_rtl)"

# The global-route trial of the placed arrangement with its straps, before the clock tree: region
# densities at global placement and after legalization, the tracks the straps take, and overflow by
# layer with a congestion picture, for the run record.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRIAL = $(COMPACT_BASE)/trial
compact-trial: compact-place
	mkdir -p $(TRIAL)
	python3 scripts/region_density.py $(COMPACT_BASE)/3_1_global.def --platform $(PLATFORM_DIR) \
	  --settings $(COMPACT_SETTINGS) --limit 72 > $(TRIAL)/density_global.txt
	python3 scripts/region_density.py $(COMPACT_BASE)/3_place.def --platform $(PLATFORM_DIR) \
	  --settings $(COMPACT_SETTINGS) > $(TRIAL)/density_placed.txt
	python3 scripts/strap_tracks.py $(COMPACT_BASE)/3_place.def --tech-lef $(TECH_LEF) > $(TRIAL)/straps.txt
	$(call compact_stage,trial) --in $(COMPACT_BASE)/3_place.def flow/congestion_map.tcl $(COMPACT_SETTINGS) \
	  --out $(TRIAL)/trial_congestion.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) TRIAL_SETTINGS=$(COMPACT_SETTINGS) \
	  TRIAL_DEF=$(COMPACT_BASE)/3_place.def TRIAL_DIR=$(TRIAL) $(MAP_VIEWER) -threads $(THREADS) flow/congestion_map.tcl"
	sed -n '/Final congestion report/,/^Total/p' $(COMPACT_BASE)/logs/trial.log > $(TRIAL)/overflow.txt
	@test -s $(TRIAL)/overflow.txt || { echo "compact-trial: no congestion table in the trial's log"; exit 1; }
	@cat $(TRIAL)/density_global.txt $(TRIAL)/straps.txt $(TRIAL)/overflow.txt $(COMPACT_BASE)/reports/place_slack.txt

# static drop by region on the placed compact layout, scaled by the same analysis of the placed 1.0
# layout and its sign-off drop of 10.435 mV (run r29)
IR_REFERENCE_MV = 10.435
compact-ir: compact-place place
	mkdir -p $(TRIAL)/ir $(TRIAL)/ir_reference
	python3 scripts/feed_points.py $(COMPACT_BASE)/3_place.def --vsrc $(TRIAL)/ir/vdd.src $(TRIAL)/ir/vss.src
	python3 scripts/feed_points.py $(OUT)/3_place.def --vsrc $(TRIAL)/ir_reference/vdd.src $(TRIAL)/ir_reference/vss.src
	$(call compact_stage,ir) --in $(COMPACT_BASE)/3_place.odb $(TRIAL)/ir/vdd.src $(TRIAL)/ir/vss.src flow/ir_map.tcl \
	  $(COMPACT_COMMON) --out $(TRIAL)/ir/voltage_VDD.csv $(TRIAL)/ir/voltage_VSS.csv -- \
	  "IR_DIR=$(TRIAL)/ir IR_SOURCES_VDD=$(TRIAL)/ir/vdd.src IR_SOURCES_VSS=$(TRIAL)/ir/vss.src STAGE_INPUT=3_place.odb \
	  SCRATCH_DIR=$(TRIAL)/ir LAYOUT_SETTINGS=$(COMPACT_SETTINGS) BUILD_DIR=$(COMPACT_BASE) SDC=$(FUNC_SDC) \
	  $(LAYOUT) flow/ir_map.tcl"
	$(call compact_stage,ir-reference) --in $(OUT)/3_place.odb $(TRIAL)/ir_reference/vdd.src $(TRIAL)/ir_reference/vss.src \
	  flow/ir_map.tcl $(FLOW_COMMON) --out $(TRIAL)/ir_reference/voltage_VDD.csv $(TRIAL)/ir_reference/voltage_VSS.csv -- \
	  "IR_DIR=$(TRIAL)/ir_reference IR_SOURCES_VDD=$(TRIAL)/ir_reference/vdd.src \
	  IR_SOURCES_VSS=$(TRIAL)/ir_reference/vss.src STAGE_INPUT=3_place.odb SCRATCH_DIR=$(TRIAL)/ir_reference \
	  BUILD_DIR=$(OUT) SDC=$(FUNC_SDC) $(LAYOUT) flow/ir_map.tcl"
	python3 scripts/ir_regions.py $(TRIAL)/ir --def $(COMPACT_BASE)/3_place.def --settings $(COMPACT_SETTINGS) \
	  --reference $(TRIAL)/ir_reference $(OUT)/3_place.def flow/settings.tcl --reference-mv $(IR_REFERENCE_MV) \
	  --platform $(PLATFORM_DIR) | tee $(TRIAL)/ir_regions.txt

# the sign-off's feed points on the compact outline's M9 straps, which compact-update-views commits
compact-feed-points: compact-spares
	$(call compact_top_stage,feed-points) --in $(COMPACT_OUT)/6_final.def scripts/feed_points.py \
	  --out $(COMPACT_OUT)/feed_points.toml -- \
	  "python3 scripts/feed_points.py $(COMPACT_OUT)/6_final.def --toml $(COMPACT_OUT)/feed_points.toml \
	  --source 'Generated by make $(COMPACT_PREFIX)compact-feed-points (scripts/feed_points.py) from the compact layout; do not edit.'"

# Release 2.0: the own checks of the compact layout, against the derivative's settings. The outline's
# starting utilization is that of the frozen 1.0 netlist.
COMPACT_MAP_FILE = $(COMPACT_OUT)/spare_map.json

check-floorplan-compact:
	python3 scripts/check_floorplan.py --def $(COMPACT_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR) --spares $(COMPACT_MAP_FILE)

check-spare-map-compact:
	python3 scripts/check_spare_map.py --def $(COMPACT_OUT)/6_final.def --netlist $(COMPACT_OUT)/6_final.v \
	  --map $(COMPACT_MAP_FILE) --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR)

check-scan-shift-compact:
	python3 scripts/check_scan_shift.py $(COMPACT_OUT)/6_final.v --spares $(COMPACT_MAP_FILE)

check-reset-x-compact:
	python3 scripts/check_reset_x.py $(COMPACT_NETLIST)/pmud.v $(COMPACT_OUT)/6_final.v --variants $(RESET_X_VARIANTS)

check-targets-compact:
	python3 scripts/check_targets.py $(COMPACT_OUT)/6_final.v --synth $(SYNTH)/pmud.v --settings $(COMPACT_SETTINGS)

COMPACT_OWN_CHECKS = check-scan-shift-compact check-reset-x-compact check-targets-compact check-floorplan-compact \
	check-spare-map-compact
compact-own-checks:
	@failed=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	echo "== check-assertions on the $(if $(COMPACT_PREFIX),$(COMPACT_RELEASE),1.3) copy"; \
	python3 scripts/check_assertions.py --config $(COMPACT_CONFIG) --work $(COMPACT_OUT)/assertions || failed="$$failed check-assertions"; \
	if [ -n "$$failed" ]; then echo "compact-own-checks: failed:$$failed"; exit 1; fi; \
	echo "compact-own-checks: all passed"

# hand-off documents of the compact layout: pictures, stage table and cloned registers
compact-doc-image: compact-spares
	$(call compact_top_stage,doc-image) --in $(COMPACT_OUT)/6_final.def flow/image.tcl --out $(COMPACT_OUT)/pmud_layout.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DEF=$(COMPACT_OUT)/6_final.def \
	  IMAGE_WIDTH=420 IMAGE_PNG=$(COMPACT_OUT)/pmud_layout.png $(VIEWER) flow/image.tcl"
	cp $(COMPACT_OUT)/pmud_layout.png $(COMPACT_IMAGE)

compact-unit-image: compact-spares
	$(call compact_top_stage,unit-image) --in $(COMPACT_OUT)/6_final.def flow/unit_image.py --out $(COMPACT_OUT)/pmud_units.png -- \
	  "python3 flow/unit_image.py $(COMPACT_OUT)/6_final.def $(COMPACT_OUT)/pmud_units.png --width 420 --lef $(PLATFORM_LEF) \
	  --note 'Generated by make $(COMPACT_PREFIX)compact-unit-image from 6_final.def'"
	cp $(COMPACT_OUT)/pmud_units.png $(COMPACT_UNITS)

compact-spare-map-doc: compact-spare-map
	cp $(COMPACT_OUT)/spare_map.rst doc/compact_spare_map.rst
	cp $(COMPACT_OUT)/pmud_spares.png doc/pmud_compact_spares.png

compact-stage-table: compact-spares
	$(call compact_top_stage,stage-paths) --in $(COMPACT_OUT)/6_final.odb $(COMPACT_OUT)/6_final.spef flow/stage_paths.tcl \
	  flow/load.tcl flow/setup.tcl $(COMPACT_SETTINGS) $(SDC_FILES) --out $(COMPACT_OUT)/reports/stage_paths.tsv -- \
	  "STAGE_INPUT=6_final.odb LAYOUT_SETTINGS=$(COMPACT_SETTINGS) BUILD_DIR=$(COMPACT_OUT) SDC=$(FUNC_SDC) $(LAYOUT) \
	  flow/stage_paths.tcl"
	python3 scripts/stage_table.py $(COMPACT_OUT)/reports/stage_paths.tsv --map $(STAGE_MAP) \
	  --run "release 2.0, compact layout of $(STAGE_RUN)" --target compact-stage-table --out doc/compact_stage_table.rst

compact-cloned-registers: compact-spares
	mkdir -p $(COMPACT_OUT)/reports
	CORNERS=slow REGISTER_DB=$(COMPACT_OUT)/6_final.odb REGISTER_SPEF=$(COMPACT_OUT)/6_final.spef \
	  REGISTER_DATA=$(COMPACT_OUT)/reports/register_fanout_final.tsv LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
	  BUILD_DIR=$(COMPACT_OUT) SDC=$(LAYOUT_SDC) $(LAYOUT) $(REGISTER_SCRIPT)
	python3 scripts/broadcast_registers.py clones $(COMPACT_OUT)/reports/register_fanout_final.tsv \
	  --baseline $(REGISTER_BASELINE) --database $(COMPACT_BUILD)/6_final.odb --doc doc/compact_cloned_registers.rst \
	  --target compact-cloned-registers

# the compact floorplan and scan targets on the placed DEF, before spares
check-floorplan-compact-placed:
	python3 scripts/check_floorplan.py --def $(COMPACT_BASE)/3_place.def --netlist $(SYNTH)/pmud.v \
	  --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR)

# Release 2.1: the own checks of the metal-only layout on 2.0. The used spares come from the stage's
# list, and the masks are compared with those of 2.0 layer by layer.
CMETAL_USED_FILE = $(CMETAL_OUT)/used_spares.json

check-scan-shift-compact-metal:
	python3 scripts/check_scan_shift.py $(CMETAL_OUT)/6_final.v --spares $(COMPACT_MAP_FILE) --used $(CMETAL_USED_FILE)

check-reset-x-compact-metal:
	python3 scripts/check_reset_x.py $(CMETAL_SYNTH)/pmud.v $(CMETAL_OUT)/6_final.v

check-targets-compact-metal:
	python3 scripts/check_targets.py $(CMETAL_OUT)/6_final.v --synth $(SYNTH)/pmud.v --settings $(COMPACT_SETTINGS)

check-floorplan-compact-metal:
	python3 scripts/check_floorplan.py --def $(CMETAL_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR) --spares $(COMPACT_MAP_FILE) --used $(CMETAL_USED_FILE)

check-spare-map-compact-metal:
	python3 scripts/check_spare_map.py --def $(CMETAL_OUT)/6_final.def --netlist $(CMETAL_OUT)/6_final.v \
	  --map $(COMPACT_MAP_FILE) --settings $(COMPACT_SETTINGS) --platform $(PLATFORM_DIR) --used $(CMETAL_USED_FILE) \
	  --used-report $(CMETAL_OUT)/spare_use.rst --used-target compact-metal-spare-use-doc

compare-masks-compact-metal:
	$(PYTHON_EXE) scripts/compare_masks.py $(COMPACT_OUT)/6_final.gds $(CMETAL_OUT)/6_final.gds \
	  --report $(CMETAL_OUT)/reports/masks.txt

COMPACT_METAL_OWN_CHECKS = check-scan-shift-compact-metal check-reset-x-compact-metal check-targets-compact-metal \
	check-floorplan-compact-metal check-spare-map-compact-metal compare-masks-compact-metal
compact-metal-own-checks:
	@failed=""; \
	for check in $(COMPACT_METAL_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	echo "== check-assertions on the 2.1 copy"; \
	python3 scripts/check_assertions.py --config $(CMETAL_CONFIG) --work $(CMETAL_OUT)/assertions || failed="$$failed check-assertions"; \
	if [ -n "$$failed" ]; then echo "compact-metal-own-checks: failed:$$failed"; exit 1; fi; \
	echo "compact-metal-own-checks: all passed"

# the spare map of 2.1: the used spares and what each group has left, for a commit
compact-metal-spare-use-doc: check-spare-map-compact-metal
	cp $(CMETAL_OUT)/spare_use.rst doc/compact_spare_use.rst

# close-up of the 2.1 change from the framer's group to the control's, for the release notes
compact-metal-image:
	python3 flow/patch_image.py $(CMETAL_OUT)/6_final.def doc/pmud_compact_metal.png --used $(CMETAL_USED_FILE) \
	  --lef $(PLATFORM_LEF) --window 66 70 144 112

# Release 2.1: the walk-queue fault fixed in metal on the routed 2.0 layout. The 2.1 copy is the 1.3
# copy with the walk patch on top, and its resynthesized netlist is the golden one for the edit.
CMETAL_BUILD = $(BUILD)_compact_metal
CMETAL_OUT = $(abspath $(CMETAL_BUILD))
CMETAL_SYNTH = $(CMETAL_OUT)/synth
CMETAL_CONFIG ?= signoff/pmud_compact_metal.toml
WALK_PATCH ?= eco/pmud_walk.patch
cmetal_stage = python3 scripts/stage.py $(1) --build $(CMETAL_OUT) --env PLATFORM_DIR THREADS
cmetal_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CMETAL_BUILD)/src/design.json)

walk-source:
	@python3 scripts/stage.py walk-source --build $(CMETAL_OUT) \
	  --in $(ECO_PATCH) $(METAL_PATCH) $(WALK_PATCH) eco/make_copy.py $(ECO_FILES) --out $(CMETAL_BUILD)/src/design.json -- \
	  "python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) \
	  --out $(CMETAL_BUILD)/src $(ECO_SOURCES)"

walk-synth: walk-source
	$(call cmetal_stage,synth) --in $(cmetal_rtl) tools/synth.tcl scripts/synth_units.py $(SDC_FILES) \
	  --out $(CMETAL_SYNTH)/pmud.v $(CMETAL_SYNTH)/units.txt $(CMETAL_SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(CMETAL_SYNTH) && SYNTH_DIR=$(CMETAL_SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(cmetal_rtl)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(CMETAL_SYNTH)/pmud_hier.v $(CMETAL_SYNTH)/cells_by_module.txt \
	  --sync-list $(CMETAL_SYNTH)/synchronizers.txt > $(CMETAL_SYNTH)/units.txt"

.PHONY: compact-metal-netlist compact-metal-netlist-equiv compact-metal-eco compact-metal-gds compact-metal-views \
	compact-metal-base-digest compact-metal-update-views

# the mapping table applied to the routed 2.0 netlist, and the used spares
CMETAL_TABLE = eco/compact_walk_map.tsv
compact-metal-netlist: compact-spare-map
	$(call cmetal_stage,metal-netlist) --in $(CMETAL_TABLE) $(COMPACT_OUT)/6_final.v $(COMPACT_MAP_FILE) \
	  scripts/metal_netlist.py --out $(CMETAL_OUT)/edited_2_0.v $(CMETAL_OUT)/used_spares.json $(CMETAL_OUT)/metal_count.toml -- \
	  "python3 scripts/metal_netlist.py --table $(CMETAL_TABLE) --netlist $(COMPACT_OUT)/6_final.v \
	  --spare-map $(COMPACT_MAP_FILE) --out $(CMETAL_OUT)/edited_2_0.v --used $(CMETAL_OUT)/used_spares.json \
	  --count $(CMETAL_OUT)/metal_count.toml --target compact-metal-netlist"

# the edited 2.0 netlist against the resynthesized 2.1 netlist, before any layout step
compact-metal-netlist-equiv: compact-metal-netlist walk-synth
	$(call cmetal_stage,netlist-equiv) --in $(CMETAL_OUT)/edited_2_0.v $(CMETAL_SYNTH)/pmud.v $(cmetal_rtl) tools/equiv.py \
	  --out $(CMETAL_OUT)/netlist_equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(CMETAL_OUT)/edited_2_0.v --golden $(CMETAL_SYNTH)/pmud.v \
	  --stages $(CMETAL_SYNTH)/stages --work $(CMETAL_OUT)/netlist_equiv $(cmetal_rtl)"

# The metal-only change on the routed 2.0 database, by the steps of 1.3 with the compact settings.
# The damage net that frame_error leaves runs on M6 and M7 in 2.0, so a changed net whose wiring
# reaches above M5 keeps it: its branch to the lost pin is cut back and only its new pin is routed.
CMETAL_RUN = LAYOUT_SETTINGS=$(COMPACT_SETTINGS) BUILD_DIR=$(CMETAL_OUT)
compact-metal-eco: compact-metal-netlist-equiv
	$(call cmetal_stage,metal-edit) --in $(COMPACT_OUT)/6_final.odb $(CMETAL_TABLE) flow/metal_edit.tcl $(COMPACT_COMMON) \
	  --out $(CMETAL_OUT)/metal_edit.def -- \
	  "$(CMETAL_RUN) METAL_BASE=$(COMPACT_OUT) METAL_TABLE=$(CMETAL_TABLE) $(LAYOUT) flow/metal_edit.tcl"
	$(call cmetal_stage,metal-hold) --in $(CMETAL_OUT)/metal_edit.def $(CMETAL_OUT)/used_spares.json \
	  $(COMPACT_OUT)/6_final.def scripts/metal_route.py --out $(CMETAL_OUT)/metal_hold.def $(CMETAL_OUT)/metal_keep.json -- \
	  "python3 scripts/metal_route.py hold $(CMETAL_OUT)/metal_edit.def --used $(CMETAL_OUT)/used_spares.json \
	  --keep-above M5 --base $(COMPACT_OUT)/6_final.def --lef $(PLATFORM_LEF) --keep-out $(CMETAL_OUT)/metal_keep.json \
	  --out $(CMETAL_OUT)/metal_hold.def"
	$(call cmetal_stage,metal-route) --in $(CMETAL_OUT)/metal_hold.def flow/metal_route.tcl $(COMPACT_COMMON) \
	  --out $(CMETAL_OUT)/metal_routed.def -- \
	  "$(CMETAL_RUN) $(LAYOUT) flow/metal_route.tcl"
	$(call cmetal_stage,metal-splice) --in $(CMETAL_OUT)/metal_edit.def $(CMETAL_OUT)/metal_routed.def \
	  $(CMETAL_OUT)/used_spares.json $(CMETAL_OUT)/metal_keep.json scripts/metal_route.py \
	  --out $(CMETAL_OUT)/metal_spliced.def -- \
	  "python3 scripts/metal_route.py splice $(CMETAL_OUT)/metal_edit.def $(CMETAL_OUT)/metal_routed.def \
	  --used $(CMETAL_OUT)/used_spares.json --keep $(CMETAL_OUT)/metal_keep.json --out $(CMETAL_OUT)/metal_spliced.def"
	$(call cmetal_stage,metal-final) --in $(CMETAL_OUT)/metal_spliced.def $(CMETAL_OUT)/used_spares.json \
	  flow/metal_final.tcl flow/reports.tcl $(COMPACT_COMMON) \
	  --out $(CMETAL_OUT)/6_final.odb $(CMETAL_OUT)/6_final.def $(CMETAL_OUT)/6_final.v $(CMETAL_OUT)/6_final.spef \
	  $(CMETAL_OUT)/6_final.sdc $(CMETAL_OUT)/reports/metal_changes.txt -- \
	  "$(CMETAL_RUN) METAL_USED=$(CMETAL_OUT)/used_spares.json SDC=$(LAYOUT_SDC) $(LAYOUT) flow/metal_final.tcl"
	$(call cmetal_stage,metal-layers) --in $(COMPACT_OUT)/6_final.def $(CMETAL_OUT)/6_final.def scripts/metal_route.py \
	  scripts/base_digest.py --out $(CMETAL_OUT)/reports/metal_layers.json $(CMETAL_OUT)/reports/metal_base.txt -- \
	  "python3 scripts/metal_route.py layers $(COMPACT_OUT)/6_final.def $(CMETAL_OUT)/6_final.def \
	  --out $(CMETAL_OUT)/reports/metal_layers.json \
	  && python3 scripts/base_digest.py $(CMETAL_OUT)/6_final.def --target 'make compact-metal-eco' \
	  --out $(CMETAL_OUT)/reports/metal_base.txt \
	  && python3 scripts/base_digest.py $(COMPACT_OUT)/6_final.def --target 'make compact-metal-eco' \
	  --out $(CMETAL_OUT)/reports/compact_base.txt \
	  && diff -q $(CMETAL_OUT)/reports/metal_base.txt $(CMETAL_OUT)/reports/compact_base.txt"
	@head -2 $(CMETAL_OUT)/reports/metal_changes.txt
	@grep 'nets rerouted' $(CMETAL_OUT)/logs/metal-layers.log

compact-metal-gds: compact-metal-eco
	$(call gds_of,$(CMETAL_OUT),cmetal_stage)

compact-metal-views: compact-metal-gds
	$(call views_of,$(CMETAL_OUT),cmetal_stage,compact-metal-views,$(COMPACT_SETTINGS))

compact-metal-base-digest: compact-metal-eco
	$(call digest_of,$(CMETAL_OUT),cmetal_stage,compact-metal-base-digest)

# the committed LEF, Liberty and base digest of 2.1, and the rerouted-net goal from the table
compact-metal-update-views: compact-metal-views compact-metal-base-digest
	mkdir -p views/compact_metal
	cp $(CMETAL_OUT)/views/pmud.lef $(CMETAL_OUT)/views/pmud_ss.lib $(CMETAL_OUT)/views/pmud_ff.lib \
	  $(CMETAL_OUT)/views/pmud.base views/compact_metal/
	cp $(CMETAL_OUT)/metal_count.toml signoff/pmud_compact_metal.count.toml

# Release 2.2: the 2.1 function with the two mends at the ports (the WITHDRAW that meets a swapping
# start, and AHB transfers met by the fabric reset), laid out anew in the compact outline by the 2.0
# targets and settings. The copy is the 2.1 copy with the ports patch on top, which also brings the
# mends' bench operations and cases.
CPORTS_BUILD = $(BUILD)_compact_ports
CPORTS_OUT = $(abspath $(CPORTS_BUILD))
CPORTS_SYNTH = $(CPORTS_OUT)/synth
CPORTS_CONFIG ?= signoff/pmud_compact_ports.toml
PORTS_PATCH ?= eco/pmud_ports.patch
# patches after the ports patch (release 2.3 sets the resets patch), and the names of the level's
# release, targets and committed files
PORTS_MORE_PATCHES ?=
CPORTS_RELEASE ?= 2.2
CPORTS_PREFIX ?= ports-
CPORTS_VIEWS ?= views/compact_ports
CPORTS_FEED ?= signoff/pmud_compact_ports.power.toml
CPORTS_DOC ?= compact_ports
cports_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPORTS_BUILD)/src/design.json)
CPORTS_GRID = flow/grid_compact_ports.tcl
cports_make = $(MAKE) --no-print-directory $(1) BUILD=$(BUILD) COMPACT_BUILD=$(CPORTS_BUILD) COMPACT_SOURCE=ports-synth \
	COMPACT_NETLIST=$(CPORTS_SYNTH) COMPACT_SRC=$(CPORTS_BUILD)/src COMPACT_RELEASE=$(CPORTS_RELEASE) COMPACT_PREFIX=$(CPORTS_PREFIX) \
	COMPACT_CONFIG=$(CPORTS_CONFIG) COMPACT_GRID=$(CPORTS_GRID)

.PHONY: ports-source ports-synth ports-compact-spares ports-compact-spare-map ports-compact-views \
	ports-compact-base-digest ports-compact-feed-points ports-compact-equiv ports-compact-own-checks \
	ports-compact-update-views ports-compact-doc-image ports-compact-unit-image ports-compact-spare-map-doc

ports-source:
	@python3 scripts/stage.py ports-source --build $(CPORTS_OUT) \
	  --in $(ECO_PATCH) $(METAL_PATCH) $(WALK_PATCH) $(PORTS_PATCH) $(PORTS_MORE_PATCHES) eco/make_copy.py $(ECO_FILES) \
	  --out $(CPORTS_BUILD)/src/design.json -- \
	  "python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(PORTS_PATCH) \
	  $(foreach patch,$(PORTS_MORE_PATCHES),--patch $(patch) )--out $(CPORTS_BUILD)/src $(ECO_SOURCES)"

ports-synth: ports-source
	python3 scripts/stage.py synth --build $(CPORTS_OUT) --env PLATFORM_DIR THREADS --in $(cports_rtl) tools/synth.tcl \
	  scripts/synth_units.py $(SDC_FILES) --out $(CPORTS_SYNTH)/pmud.v $(CPORTS_SYNTH)/units.txt \
	  $(CPORTS_SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(CPORTS_SYNTH) && SYNTH_DIR=$(CPORTS_SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(cports_rtl)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(CPORTS_SYNTH)/pmud_hier.v $(CPORTS_SYNTH)/cells_by_module.txt \
	  --sync-list $(CPORTS_SYNTH)/synchronizers.txt > $(CPORTS_SYNTH)/units.txt"

# the 2.0 targets on the 2.2 netlist, in the 2.2 build folder
ports-compact-spares ports-compact-spare-map ports-compact-views ports-compact-base-digest ports-compact-feed-points \
ports-compact-equiv ports-compact-own-checks: ports-source
	$(call cports_make,$(patsubst ports-%,%,$@))

# the committed LEF, Liberty and base digest of 2.2, and its feed points
ports-compact-update-views: ports-compact-views ports-compact-base-digest ports-compact-feed-points
	mkdir -p $(CPORTS_VIEWS)
	cp $(CPORTS_OUT)/views/pmud.lef $(CPORTS_OUT)/views/pmud_ss.lib $(CPORTS_OUT)/views/pmud_ff.lib \
	  $(CPORTS_OUT)/views/pmud.base $(CPORTS_VIEWS)/
	cp $(CPORTS_OUT)/feed_points.toml $(CPORTS_FEED)

# The 2.2 bench run on the 2.1 RTL must fail, and each of its two new tests must fail on its own
# rule: the commit run on a STATUS read out of order after a WITHDRAW that meets a swapping start,
# and the hreset run on a transfer met by the fabric reset.
PORTS_FAULT_BUILD = $(BUILD)_ports_fault
.PHONY: bench-ports-fault
bench-ports-fault: ports-source walk-source
	rm -rf $(PORTS_FAULT_BUILD)/src
	python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(PORTS_PATCH) \
	  --out $(PORTS_FAULT_BUILD)/src $(ECO_SOURCES)
	cp $(CMETAL_BUILD)/src/rtl/*.sv $(PORTS_FAULT_BUILD)/src/rtl/
	@if $(SIGNOFF) run $(CPORTS_CONFIG) --only design,bench -D cports=$(PORTS_FAULT_BUILD) -D build=$(BUILD) \
	  --out $(PORTS_FAULT_BUILD)/signoff > $(PORTS_FAULT_BUILD)/bench.log 2>&1; then \
	  echo "bench-ports-fault: FAIL  the 2.2 bench passed on the 2.1 RTL"; exit 1; fi
	@grep -E "^ +fail run/" $(PORTS_FAULT_BUILD)/bench.log || true
	@grep -qE "^ +fail run/test=commit,.*fits no alternative in its order" $(PORTS_FAULT_BUILD)/bench.log \
	  || { echo "bench-ports-fault: FAIL  the commit run does not fail on a STATUS read out of order"; exit 1; }
	@grep -qE "^ +fail run/test=hreset,.*(hresetn|the reset)" $(PORTS_FAULT_BUILD)/bench.log \
	  || { echo "bench-ports-fault: FAIL  the hreset run does not fail on a transfer met by the fabric reset"; exit 1; }
	@echo "bench-ports-fault: PASS  both new tests fail on the 2.1 RTL"

# The 2.2 hreset run must fail when the slave ends a data phase on its own state instead of the bus's
# HREADY (tests/faults/ahb_completion_own.patch on the 2.2 copy): at an edge that the bus still shows
# high after hresetn falls, the ERROR's second cycle is then not ended, and the read taken at that edge
# gets ERROR after the reset.
PORTS_RACE_BUILD = $(BUILD)_ports_race
.PHONY: bench-ports-race-fault
bench-ports-race-fault: ports-source
	rm -rf $(PORTS_RACE_BUILD)/src
	python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(PORTS_PATCH) \
	  --out $(PORTS_RACE_BUILD)/src $(ECO_SOURCES)
	patch -p1 --batch --forward --fuzz=0 -d $(PORTS_RACE_BUILD)/src -i $(abspath tests/faults/ahb_completion_own.patch)
	@if $(SIGNOFF) run $(CPORTS_CONFIG) --only design,bench -D cports=$(PORTS_RACE_BUILD) -D build=$(BUILD) \
	  --out $(PORTS_RACE_BUILD)/signoff > $(PORTS_RACE_BUILD)/bench.log 2>&1; then \
	  echo "bench-ports-race-fault: FAIL  the 2.2 bench passed with the data phase ended on the slave's own state"; exit 1; fi
	@grep -E "^ +fail run/" $(PORTS_RACE_BUILD)/bench.log || true
	@grep -qE "^ +fail run/test=hreset,.*fabric reset at -?[0-9]+ ps: the read" $(PORTS_RACE_BUILD)/bench.log \
	  || { echo "bench-ports-race-fault: FAIL  the hreset run does not fail on the read taken at an edge after the fall"; exit 1; }
	@echo "bench-ports-race-fault: PASS  the hreset run fails with the data phase ended on the slave's own state"

# hand-off pictures and spare map of the 2.2 layout
ports-compact-doc-image: ports-compact-spares
	$(call cports_make,compact-doc-image) COMPACT_IMAGE=doc/pmud_$(CPORTS_DOC)_layout.png
ports-compact-unit-image: ports-compact-spares
	$(call cports_make,compact-unit-image) COMPACT_UNITS=doc/pmud_$(CPORTS_DOC)_units.png
ports-compact-spare-map-doc: ports-compact-spare-map
	cp $(CPORTS_OUT)/spare_map.rst doc/$(CPORTS_DOC)_spare_map.rst
	cp $(CPORTS_OUT)/pmud_spares.png doc/pmud_$(CPORTS_DOC)_spares.png

# Release 3.0: the 2.1 function with clock gating, laid out anew at the 1.0 outline with the 1.0 pins,
# macro places and grid. The copy is the 2.1 copy with the power patch on top, which touches rtl/ only.
POWER_BUILD = $(BUILD)_power
POWER_OUT = $(abspath $(POWER_BUILD))
POWER_SYNTH = $(POWER_OUT)/synth
POWER_BASE = $(POWER_OUT)/base
POWER_SIZED = $(POWER_OUT)/sized
POWER_PATCH ?= eco/pmud_power.patch
POWER_PORTS_PATCH ?= eco/pmud_power_ports.patch
POWER_CONFIG ?= signoff/pmud_power.toml
# patches after the ports patch (release 3.1 sets the resets patch), and the names of the level's release,
# targets and committed files; the ungated copy of the same function is the one in CPORTS_BUILD
POWER_MORE_PATCHES ?=
POWER_RELEASE ?= 3.0
POWER_PREFIX ?= power-
POWER_VIEWS ?= views/power
POWER_DOC ?= power
POWER_GATE_TABLE ?= doc/clock_gates.tsv
POWER_SETTINGS ?= flow/settings_power.tcl
POWER_COMMON = flow/setup.tcl $(POWER_SETTINGS) flow/load.tcl $(SDC_FILES)
power_stage = python3 scripts/stage.py $(1) --build $(POWER_BASE) --env PLATFORM_DIR THREADS
power_top_stage = python3 scripts/stage.py $(1) --build $(POWER_OUT) --env PLATFORM_DIR THREADS
power_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_BUILD)/src/design.json)
POWER_RUN = LAYOUT_SETTINGS=$(POWER_SETTINGS) BUILD_DIR=$(POWER_BASE) SDC=$(LAYOUT_SDC) $(LAYOUT)

.PHONY: power-source power-source-check power-synth power-floorplan power-scan power-grid power-place power-cts \
	power-route power-eco power-downsize power-spare-plan power-spares power-spare-map power-gds power-views \
	power-base-digest power-update-views power-equiv check-scan-shift-power check-reset-x-power check-targets-power \
	check-floorplan-power check-spare-map-power compare-lef-power compare-macros-power power-own-checks

# The 3.0 copy carries the 2.2 mends at the ports with a patch of its own, as the gated control and top
# move the lines that the 2.2 patch changes.
power-source:
	@python3 scripts/stage.py power-source --build $(POWER_OUT) \
	  --in $(ECO_PATCH) $(METAL_PATCH) $(WALK_PATCH) $(POWER_PATCH) $(POWER_PORTS_PATCH) $(POWER_MORE_PATCHES) eco/make_copy.py \
	  $(ECO_FILES) --out $(POWER_BUILD)/src/design.json -- \
	  "python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(POWER_PATCH) \
	  --patch $(POWER_PORTS_PATCH) $(foreach patch,$(POWER_MORE_PATCHES),--patch $(patch) )--out $(POWER_BUILD)/src $(ECO_SOURCES)"

# the 3.0 copy's bench, cases and model against the 2.2 copy's, and the gating patch's files against rtl/
power-source-check: power-source ports-source
	python3 scripts/compare_copies.py --reference $(CPORTS_BUILD)/src --copy $(POWER_BUILD)/src \
	  --folders tb tests model --design-keys bench model --patch $(POWER_PATCH) --patch-under rtl/

power-synth: power-source
	$(call power_top_stage,synth) --in $(power_rtl) tools/synth.tcl scripts/synth_units.py $(SDC_FILES) \
	  --out $(POWER_SYNTH)/pmud.v $(POWER_SYNTH)/units.txt $(POWER_SYNTH)/synchronizers.txt -- \
	  "mkdir -p $(POWER_SYNTH) && SYNTH_DIR=$(POWER_SYNTH) SDC=$(FUNC_SDC) RTL_FILES='$(power_rtl)' $(SYNTHESIS) \
	  && python3 scripts/synth_units.py $(POWER_SYNTH)/pmud_hier.v $(POWER_SYNTH)/cells_by_module.txt \
	  --sync-list $(POWER_SYNTH)/synchronizers.txt > $(POWER_SYNTH)/units.txt"

power-floorplan: power-synth
	$(call power_stage,floorplan) --in $(POWER_SYNTH)/pmud.v flow/floorplan.tcl $(POWER_COMMON) \
	  --out $(POWER_BASE)/2_1_floorplan.odb -- \
	  "SYNTH_NETLIST=$(POWER_SYNTH)/pmud.v $(POWER_RUN) flow/floorplan.tcl"

power-scan: power-floorplan
	$(call power_stage,scan) --in $(POWER_BASE)/2_1_floorplan.odb $(POWER_SYNTH)/synchronizers.txt \
	  flow/scan_swap.tcl $(POWER_COMMON) --out $(POWER_BASE)/2_2_scan.odb -- \
	  "STAGE_INPUT=2_1_floorplan.odb SYNC_LIST=$(POWER_SYNTH)/synchronizers.txt $(POWER_RUN) flow/scan_swap.tcl"

power-grid: power-scan
	$(call power_stage,power) --in $(POWER_BASE)/2_2_scan.odb flow/power.tcl flow/power_grid.tcl $(POWER_COMMON) \
	  --out $(POWER_BASE)/2_3_power.odb -- \
	  "STAGE_INPUT=2_2_scan.odb $(POWER_RUN) flow/power.tcl"

power-place: power-grid
	$(call power_stage,place) --in $(POWER_BASE)/2_3_power.odb flow/place.tcl flow/scan_stitch.tcl flow/pins_released.tcl \
	  flow/pins_west.tcl views/metal/pmud.lef $(POWER_COMMON) --out $(POWER_BASE)/3_place.odb $(POWER_BASE)/3_place.def $(POWER_BASE)/3_place.v -- \
	  "STAGE_INPUT=2_3_power.odb $(POWER_RUN) flow/place.tcl"
	@cat $(POWER_BASE)/reports/place_slack.txt

power-cts: power-place
	$(call power_stage,cts) --in $(POWER_BASE)/3_place.odb flow/cts_gated.tcl flow/reports.tcl $(POWER_COMMON) \
	  --out $(POWER_BASE)/4_cts.odb -- \
	  "STAGE_INPUT=3_place.odb $(POWER_RUN) flow/cts_gated.tcl"
	@head -3 $(POWER_BASE)/reports/cts_slack.txt; head -1 $(POWER_BASE)/reports/cts_ports.txt

power-route: power-cts
	$(call power_stage,route) --in $(POWER_BASE)/4_cts.odb flow/route.tcl flow/reports.tcl $(POWER_COMMON) \
	  --out $(POWER_BASE)/5_route.odb $(POWER_BASE)/5_route.def -- \
	  "STAGE_INPUT=4_cts.odb $(POWER_RUN) flow/route.tcl"
	@cat $(POWER_BASE)/reports/route_global.txt

power-eco: power-route
	$(call power_stage,eco) --in $(POWER_BASE)/5_route.odb flow/eco.tcl flow/reports.tcl $(POWER_COMMON) \
	  --out $(POWER_BASE)/6_final.odb $(POWER_BASE)/6_final.def $(POWER_BASE)/6_final.v \
	  $(POWER_BASE)/6_final.spef $(POWER_BASE)/6_final.sdc -- \
	  "STAGE_INPUT=5_route.odb $(POWER_RUN) flow/eco.tcl"
	@head -3 $(POWER_BASE)/reports/final_slack.txt

# Downsizing on the routed layout, in a folder of its own, holding the flow's setup and hold margins
power-downsize: power-eco
	python3 scripts/stage.py downsize --build $(POWER_SIZED) --env PLATFORM_DIR THREADS \
	  --in $(POWER_BASE)/6_final.odb $(POWER_BASE)/6_final.spef flow/downsize.tcl flow/reports.tcl $(POWER_COMMON) \
	  --out $(POWER_SIZED)/6_final.odb $(POWER_SIZED)/6_final.def $(POWER_SIZED)/6_final.v \
	  $(POWER_SIZED)/6_final.spef $(POWER_SIZED)/6_final.sdc $(POWER_SIZED)/reports/downsize.txt -- \
	  "STAGE_INPUT=../base/6_final.odb DOWNSIZE_BASE=$(POWER_BASE) LAYOUT_SETTINGS=$(POWER_SETTINGS) \
	  BUILD_DIR=$(POWER_SIZED) SDC=$(LAYOUT_SDC) $(LAYOUT) flow/downsize.tcl"
	@cat $(POWER_SIZED)/reports/downsize.txt

# spares on the downsized layout by the 1.2 rules; the spared layout is signed off and handed over
power-spare-plan: power-downsize
	$(call power_top_stage,spare-plan) --in $(POWER_SIZED)/6_final.def scripts/spare_map.py $(POWER_SETTINGS) $(STAGE_MAP) \
	  --out $(POWER_OUT)/spare_plan.json $(POWER_OUT)/spare_plan.tcl -- \
	  "$(SPARE_MAP) plan --base $(POWER_SIZED)/6_final.def --lef $(PLATFORM_LEF) --settings $(POWER_SETTINGS) \
	  --out $(POWER_OUT)/spare_plan.json"
	@grep -A1 '^planned' $(POWER_OUT)/logs/spare-plan.log || true

power-spares: power-spare-plan
	$(call power_top_stage,spares) --in $(POWER_SIZED)/6_final.odb $(POWER_SIZED)/6_final.spef $(POWER_OUT)/spare_plan.tcl \
	  flow/spares.tcl flow/reports.tcl $(POWER_COMMON) \
	  --out $(POWER_OUT)/6_final.odb $(POWER_OUT)/6_final.def $(POWER_OUT)/6_final.v $(POWER_OUT)/6_final.spef \
	  $(POWER_OUT)/6_final.sdc $(POWER_OUT)/reports/spare_changes.txt -- \
	  "LAYOUT_SETTINGS=$(POWER_SETTINGS) BUILD_DIR=$(POWER_OUT) SPARES_BASE=$(POWER_SIZED) \
	  SPARES_PLAN=$(POWER_OUT)/spare_plan.tcl SDC=$(LAYOUT_SDC) $(LAYOUT) flow/spares.tcl"
	@grep -E '^(spare groups|setup|hold|nets rerouted|worst hold)' $(POWER_OUT)/reports/spare_changes.txt

power-spare-map: power-spares
	$(call power_top_stage,spare-map) --in $(POWER_OUT)/6_final.def $(POWER_OUT)/spare_plan.json \
	  $(POWER_OUT)/reports/spare_changes.txt scripts/spare_map.py flow/unit_image.py \
	  --out $(POWER_OUT)/spare_map.json $(POWER_OUT)/spare_map.rst $(POWER_OUT)/pmud_spares.png \
	  $(POWER_OUT)/spare_count.toml -- \
	  "$(SPARE_MAP) map --def $(POWER_OUT)/6_final.def --plan $(POWER_OUT)/spare_plan.json \
	  --changes $(POWER_OUT)/reports/spare_changes.txt --lef $(PLATFORM_LEF) --out $(POWER_OUT) \
	  --release $(POWER_RELEASE) --base 'downsized $(POWER_RELEASE)' --target $(POWER_PREFIX)spare-map"
	@tail -3 $(POWER_OUT)/logs/spare-map.log

power-gds: power-spares
	$(call gds_of,$(POWER_OUT),power_top_stage)

power-views: power-gds
	$(call views_of,$(POWER_OUT),power_top_stage,$(POWER_PREFIX)views,$(POWER_SETTINGS))

power-base-digest: power-spares
	$(call digest_of,$(POWER_OUT),power_top_stage,$(POWER_PREFIX)base-digest)

# the committed LEF, Liberty and base digest of 3.0
power-update-views: power-views power-base-digest
	mkdir -p $(POWER_VIEWS)
	cp $(POWER_OUT)/views/pmud.lef $(POWER_OUT)/views/pmud_ss.lib $(POWER_OUT)/views/pmud_ff.lib \
	  $(POWER_OUT)/views/pmud.base $(POWER_VIEWS)/

# the spared 3.0 netlist against the 3.0 RTL
power-equiv: power-spares power-synth
	$(call power_top_stage,equiv) --in $(POWER_OUT)/6_final.v $(power_rtl) tools/equiv.py --out $(POWER_OUT)/equiv/passed -- \
	  "$(EQUIVALENCE) --netlist $(POWER_OUT)/6_final.v --stages $(POWER_SYNTH)/stages --work $(POWER_OUT)/equiv $(power_rtl)"

# Release 3.0: the own checks of the gated layout, against its settings. The outline's starting
# utilization is that of the frozen 1.0 netlist, and the pins are held against the 1.3 abstract.
POWER_MAP_FILE = $(POWER_OUT)/spare_map.json

check-scan-shift-power:
	python3 scripts/check_scan_shift.py $(POWER_OUT)/6_final.v --spares $(POWER_MAP_FILE)

check-reset-x-power:
	python3 scripts/check_reset_x.py $(POWER_SYNTH)/pmud.v $(POWER_OUT)/6_final.v --variants $(RESET_X_VARIANTS)

check-targets-power:
	python3 scripts/check_targets.py $(POWER_OUT)/6_final.v --synth $(SYNTH)/pmud.v --settings $(POWER_SETTINGS)

check-floorplan-power:
	python3 scripts/check_floorplan.py --def $(POWER_OUT)/6_final.def --netlist $(SYNTH)/pmud.v \
	  --settings $(POWER_SETTINGS) --platform $(PLATFORM_DIR) --spares $(POWER_MAP_FILE)

check-spare-map-power:
	python3 scripts/check_spare_map.py --def $(POWER_OUT)/6_final.def --netlist $(POWER_OUT)/6_final.v \
	  --map $(POWER_MAP_FILE) --settings $(POWER_SETTINGS) --platform $(PLATFORM_DIR)

# the 3.0 abstract against the 1.3 one: outline, signal pins and supply pins
compare-lef-power:
	python3 scripts/compare_lef.py views/metal/pmud.lef $(POWER_OUT)/views/pmud.lef

# the die and the macro places of the 3.0 layout against the 1.3 base digest
compare-macros-power:
	mkdir -p $(POWER_OUT)/reports
	python3 scripts/base_digest.py $(POWER_OUT)/6_final.def --target 'make compare-macros-power' \
	  --out $(POWER_OUT)/reports/floorplan_digest.txt
	python3 scripts/compare_digest.py views/metal/pmud.base $(POWER_OUT)/reports/floorplan_digest.txt --lines die macro

POWER_OWN_CHECKS = check-scan-shift-power check-reset-x-power check-targets-power check-floorplan-power \
	check-spare-map-power compare-lef-power compare-macros-power check-gating-power
power-own-checks:
	@failed=""; \
	for check in $(POWER_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || failed="$$failed $$check"; \
	done; \
	echo "== check-assertions on the $(POWER_RELEASE) copy"; \
	python3 scripts/check_assertions.py --config $(POWER_CONFIG) --work $(POWER_OUT)/assertions || failed="$$failed check-assertions"; \
	if [ -n "$$failed" ]; then echo "power-own-checks: failed:$$failed"; exit 1; fi; \
	echo "power-own-checks: all passed"

# the clock gates of release 3.0 proved to change no output of the five units they touch with scan_en low,
# beside variants that must fail; the ungated reference is the 2.2 copy, which carries the same mends
.PHONY: prove-power
prove-power: power-source ports-source
	python3 scripts/prove_power.py --rtl21 $(CPORTS_BUILD)/src/rtl --rtl30 $(POWER_BUILD)/src/rtl \
	  --work $(POWER_OUT)/power_proof

# Release 3.0: planned duty of each clock gate, the cycles in which its bank's load condition holds in
# the ungated 2.2 RTL on the bench cases, committed as doc/clock_gates.tsv; flop counts from the 3.0
# synthesized netlist as it stands
.PHONY: power-gate-plan check-gating-power
power-gate-plan: power-source ports-source
	python3 scripts/clock_gates.py plan --copy $(CPORTS_BUILD)/src --synth $(POWER_SYNTH) \
	  --work $(POWER_OUT)/gating/plan --out $(POWER_GATE_TABLE) --target $(POWER_PREFIX)gate-plan --simulator "$(SIMULATION)"

# the 3.0 layout netlist's gated clocks counted in gate simulation of the same cases against the plan;
# no prerequisites, so that it judges the files as they stand
check-gating-power:
	python3 scripts/clock_gates.py check --netlist $(POWER_OUT)/6_final.v --copy $(POWER_BUILD)/src \
	  --table $(POWER_GATE_TABLE) --platform $(PLATFORM_DIR) --work $(POWER_OUT)/gating/check \
	  --simulator "$(SIMULATION)"

# hand-off documents of the 3.0 layout: pictures, stage table, cloned registers and spare map
.PHONY: power-doc-image power-unit-image power-stage-table power-cloned-registers power-spare-map-doc
power-doc-image: power-spares
	$(call power_top_stage,doc-image) --in $(POWER_OUT)/6_final.def flow/image.tcl --out $(POWER_OUT)/pmud_layout.png -- \
	  "QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$$(id -u) IMAGE_DEF=$(POWER_OUT)/6_final.def \
	  IMAGE_WIDTH=420 IMAGE_PNG=$(POWER_OUT)/pmud_layout.png $(VIEWER) flow/image.tcl"
	cp $(POWER_OUT)/pmud_layout.png doc/pmud_$(POWER_DOC)_layout.png

power-unit-image: power-spares
	$(call power_top_stage,unit-image) --in $(POWER_OUT)/6_final.def flow/unit_image.py --out $(POWER_OUT)/pmud_units.png -- \
	  "python3 flow/unit_image.py $(POWER_OUT)/6_final.def $(POWER_OUT)/pmud_units.png --width 420 --lef $(PLATFORM_LEF) \
	  --note 'Generated by make $(POWER_PREFIX)unit-image from 6_final.def'"
	cp $(POWER_OUT)/pmud_units.png doc/pmud_$(POWER_DOC)_units.png

power-stage-table: power-spares
	$(call power_top_stage,stage-paths) --in $(POWER_OUT)/6_final.odb $(POWER_OUT)/6_final.spef flow/stage_paths.tcl \
	  flow/load.tcl flow/setup.tcl $(POWER_SETTINGS) $(SDC_FILES) --out $(POWER_OUT)/reports/stage_paths.tsv -- \
	  "STAGE_INPUT=6_final.odb LAYOUT_SETTINGS=$(POWER_SETTINGS) BUILD_DIR=$(POWER_OUT) SDC=$(FUNC_SDC) $(LAYOUT) \
	  flow/stage_paths.tcl"
	python3 scripts/stage_table.py $(POWER_OUT)/reports/stage_paths.tsv --map scripts/stage_map_power.tsv \
	  --run "release $(POWER_RELEASE), gated layout of $(STAGE_RUN)" --target $(POWER_PREFIX)stage-table \
	  --out doc/$(POWER_DOC)_stage_table.rst

power-cloned-registers: power-spares
	mkdir -p $(POWER_OUT)/reports
	CORNERS=slow REGISTER_DB=$(POWER_OUT)/6_final.odb REGISTER_SPEF=$(POWER_OUT)/6_final.spef \
	  REGISTER_DATA=$(POWER_OUT)/reports/register_fanout_final.tsv LAYOUT_SETTINGS=$(POWER_SETTINGS) \
	  BUILD_DIR=$(POWER_OUT) SDC=$(LAYOUT_SDC) $(LAYOUT) $(REGISTER_SCRIPT)
	python3 scripts/broadcast_registers.py clones $(POWER_OUT)/reports/register_fanout_final.tsv \
	  --baseline $(REGISTER_BASELINE) --database $(POWER_BUILD)/6_final.odb --doc doc/$(POWER_DOC)_cloned_registers.rst \
	  --target $(POWER_PREFIX)cloned-registers

power-spare-map-doc: power-spare-map
	cp $(POWER_OUT)/spare_map.rst doc/$(POWER_DOC)_spare_map.rst
	cp $(POWER_OUT)/pmud_spares.png doc/pmud_$(POWER_DOC)_spares.png

# Releases 2.3 and 3.1: the 2.2 and 3.0 copies with the resets patch on top, in which no reset of
# either domain, alone or together, clears the AHB slave's record of an open data phase, laid out anew
# by the targets of 2.2 and 3.0 in build folders of their own. resets-X runs the 2.2 target ports-X,
# and power-resets-X the 3.0 target power-X, with the variables below.
RESETS_PATCH ?= eco/pmud_resets.patch
CRESETS_BUILD = $(BUILD)_compact_resets
CRESETS_CONFIG ?= signoff/pmud_compact_resets.toml
PRESETS_BUILD = $(BUILD)_power_resets
PRESETS_CONFIG ?= signoff/pmud_power_resets.toml
cresets_make = $(MAKE) --no-print-directory $(1) BUILD=$(BUILD) CPORTS_BUILD=$(CRESETS_BUILD) \
	PORTS_MORE_PATCHES=$(RESETS_PATCH) CPORTS_CONFIG=$(CRESETS_CONFIG) CPORTS_RELEASE=2.3 CPORTS_PREFIX=resets- \
	CPORTS_VIEWS=views/compact_resets CPORTS_FEED=signoff/pmud_compact_resets.power.toml CPORTS_DOC=compact_resets
presets_make = $(MAKE) --no-print-directory $(1) BUILD=$(BUILD) POWER_BUILD=$(PRESETS_BUILD) \
	POWER_MORE_PATCHES=$(RESETS_PATCH) POWER_CONFIG=$(PRESETS_CONFIG) POWER_RELEASE=3.1 POWER_PREFIX=power-resets- \
	POWER_VIEWS=views/power_resets POWER_DOC=power_resets POWER_GATE_TABLE=doc/clock_gates_resets.tsv \
	CPORTS_BUILD=$(CRESETS_BUILD) PORTS_MORE_PATCHES=$(RESETS_PATCH)

resets-%:
	$(call cresets_make,ports-$*)

power-resets-%:
	$(call presets_make,power-$*)

.PHONY: prove-power-resets check-gating-power-resets bench-resets-fault
prove-power-resets:
	$(call presets_make,prove-power)

check-gating-power-resets:
	$(call presets_make,check-gating-power)

# The 2.3 bench on the 2.2 RTL must fail, and so must each kind of round in the hreset case's part
# with both resets on its own (tests/faults/both_resets_rounds.py keeps one kind): the pair rounds on
# a held write that ends with OKAY or a register that lost it, the error rounds on an ERROR response
# that ends with OKAY, and the other-slave rounds on a write taken in the reset that is lost. Each kind
# alone passes on the 2.3 RTL.
RESETS_FAULT_BUILD = $(BUILD)_resets_fault
RESETS_FAULT_RUN = +verilator+seed+1 +verilator+error+limit+1000 +test=hreset +period_ns=0.8138
bench-resets-fault: ports-source resets-source
	rm -rf $(RESETS_FAULT_BUILD)
	python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(PORTS_PATCH) \
	  --patch $(RESETS_PATCH) --out $(RESETS_FAULT_BUILD)/src $(ECO_SOURCES) > /dev/null
	cp $(CPORTS_BUILD)/src/rtl/*.sv $(RESETS_FAULT_BUILD)/src/rtl/
	@if $(SIGNOFF) run $(CRESETS_CONFIG) --only design,bench -D cresets=$(RESETS_FAULT_BUILD) \
	  --out $(RESETS_FAULT_BUILD)/signoff > $(RESETS_FAULT_BUILD)/bench.log 2>&1; then \
	  echo "bench-resets-fault: FAIL  the 2.3 bench passed on the 2.2 RTL"; exit 1; fi
	@grep -E "^ +fail run/" $(RESETS_FAULT_BUILD)/bench.log || true
	@grep -qE "^ +fail run/test=hreset," $(RESETS_FAULT_BUILD)/bench.log \
	  || { echo "bench-resets-fault: FAIL  the hreset run does not fail on the 2.2 RTL"; exit 1; }
	@$(SIGNOFF) run $(CRESETS_CONFIG) --only design,bench -D cresets=$(CRESETS_BUILD) \
	  --out $(RESETS_FAULT_BUILD)/signoff_mended > $(RESETS_FAULT_BUILD)/bench_mended.log 2>&1 \
	  || { echo "bench-resets-fault: FAIL  the 2.3 bench fails on the 2.3 RTL"; exit 1; }
	@for kind in pair error other; do \
	  for rtl in fault mended; do \
	    folder=$(RESETS_FAULT_BUILD)/cases_$${kind}_$$rtl; \
	    mkdir -p $$folder && cp -r $(CRESETS_BUILD)/src/tests/cases/hreset $$folder/ \
	      && python3 tests/faults/both_resets_rounds.py $$kind $$folder/hreset > /dev/null || exit 1; \
	    bench=$(RESETS_FAULT_BUILD)/signoff/bench/obj/bench; \
	    if [ $$rtl = mended ]; then bench=$(RESETS_FAULT_BUILD)/signoff_mended/bench/obj/bench; fi; \
	    $$bench $(RESETS_FAULT_RUN) +cases=$$folder > $$folder/run.log 2>&1; \
	    echo "$$kind rounds on the $$rtl RTL: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$folder/run.log)"; \
	  done; \
	done
	@grep -q "^BENCH FAIL" $(RESETS_FAULT_BUILD)/cases_pair_fault/run.log \
	  && grep -qE "rst_n from .*(ended with OKAY|reads [0-9a-f]+, expected)" $(RESETS_FAULT_BUILD)/cases_pair_fault/run.log \
	  || { echo "bench-resets-fault: FAIL  the pair rounds do not fail on a held write lost at both resets"; exit 1; }
	@grep -q "^BENCH FAIL" $(RESETS_FAULT_BUILD)/cases_error_fault/run.log \
	  && grep -qE "rst_n from .*: the write to ID ended with OKAY" $(RESETS_FAULT_BUILD)/cases_error_fault/run.log \
	  || { echo "bench-resets-fault: FAIL  the error rounds do not fail on an ERROR response ended with OKAY"; exit 1; }
	@grep -q "^BENCH FAIL" $(RESETS_FAULT_BUILD)/cases_other_fault/run.log \
	  && grep -qE "other slave at [0-9]+ ps, rst_n from .*reads 00000400, expected" $(RESETS_FAULT_BUILD)/cases_other_fault/run.log \
	  || { echo "bench-resets-fault: FAIL  the other-slave rounds do not fail on a write taken in the reset and lost"; exit 1; }
	@for kind in pair error other; do \
	  grep -q "^BENCH PASS" $(RESETS_FAULT_BUILD)/cases_$${kind}_mended/run.log \
	    || { echo "bench-resets-fault: FAIL  the $$kind rounds alone fail on the 2.3 RTL"; exit 1; }; \
	done
	@echo "bench-resets-fault: PASS  each kind of round with both resets fails on the 2.2 RTL and passes on the 2.3 RTL"

# Releases 2.4 and 3.2: the 2.3 and 3.1 copies with the power-up patch on top, in which both resets at
# once end what the AHB slave's record of a data phase holds with ERROR and then empty it, so that the
# record starts from the block's own resets on any AHB-Lite bus. They are laid out anew by the targets
# of 2.2 and 3.0 in build folders of their own: powerup-X runs the 2.2 target ports-X, and
# power-powerup-X the 3.0 target power-X, with the variables below. Their own checks run the four-state
# reset check on the bus with this slave alone as well.
POWERUP_PATCH ?= eco/pmud_powerup.patch
CPOWERUP_BUILD = $(BUILD)_compact_powerup
CPOWERUP_CONFIG ?= signoff/pmud_compact_powerup.toml
PPOWERUP_BUILD = $(BUILD)_power_powerup
PPOWERUP_CONFIG ?= signoff/pmud_power_powerup.toml
POWERUP_RESET_X = tied,own_compute_first,own_fabric_first
cpowerup_make = $(MAKE) --no-print-directory $(1) BUILD=$(BUILD) CPORTS_BUILD=$(CPOWERUP_BUILD) \
	PORTS_MORE_PATCHES="$(RESETS_PATCH) $(POWERUP_PATCH)" CPORTS_CONFIG=$(CPOWERUP_CONFIG) CPORTS_RELEASE=2.4 \
	CPORTS_PREFIX=powerup- CPORTS_VIEWS=views/compact_powerup CPORTS_FEED=signoff/pmud_compact_powerup.power.toml \
	CPORTS_DOC=compact_powerup RESET_X_VARIANTS=$(POWERUP_RESET_X)
ppowerup_make = $(MAKE) --no-print-directory $(1) BUILD=$(BUILD) POWER_BUILD=$(PPOWERUP_BUILD) \
	POWER_MORE_PATCHES="$(RESETS_PATCH) $(POWERUP_PATCH)" POWER_CONFIG=$(PPOWERUP_CONFIG) POWER_RELEASE=3.2 \
	POWER_PREFIX=power-powerup- POWER_VIEWS=views/power_powerup POWER_DOC=power_powerup \
	POWER_GATE_TABLE=doc/clock_gates_powerup.tsv CPORTS_BUILD=$(CPOWERUP_BUILD) \
	PORTS_MORE_PATCHES="$(RESETS_PATCH) $(POWERUP_PATCH)" RESET_X_VARIANTS=$(POWERUP_RESET_X)

powerup-%:
	$(call cpowerup_make,ports-$*)

power-powerup-%:
	$(call ppowerup_make,power-$*)

.PHONY: prove-power-powerup check-gating-power-powerup bench-powerup-fault
prove-power-powerup:
	$(call ppowerup_make,prove-power)

check-gating-power-powerup:
	$(call ppowerup_make,check-gating-power)

# The 2.4 bench must fail on the 2.3 RTL and pass on the 2.4 RTL from random starts of the registers
# (tests/faults/power_up_starts.py): the params run in each order of release, from all ones and from
# POWERUP_FAULT_SEEDS random starts, where the bus's HREADY is the slave's own from power-up. From the
# zero start of the sign-off's bench the 2.3 RTL passes, since its record then starts empty. The 2.4
# bench's hreset run must also fail on the 2.2 RTL, whose reset of both domains forgets held transfers.
POWERUP_FAULT_BUILD = $(BUILD)_powerup_fault
POWERUP_FAULT_SEEDS ?= 16
POWERUP_FAULT_RTL = fault_23:$(CRESETS_BUILD) fault_22:$(CPORTS_BUILD) mended:$(CPOWERUP_BUILD)
bench-powerup-fault: ports-source resets-source powerup-source
	rm -rf $(POWERUP_FAULT_BUILD)
	@for pair in $(POWERUP_FAULT_RTL); do \
	  name=$${pair%%:*}; rtl=$${pair#*:}; folder=$(POWERUP_FAULT_BUILD)/$$name; \
	  python3 eco/make_copy.py --patch $(ECO_PATCH) --patch $(METAL_PATCH) --patch $(WALK_PATCH) --patch $(PORTS_PATCH) \
	    --patch $(RESETS_PATCH) --patch $(POWERUP_PATCH) --out $$folder/src $(ECO_SOURCES) > /dev/null || exit 1; \
	  cp $$rtl/src/rtl/*.sv $$folder/src/rtl/; \
	  $(SIGNOFF) run $(CPOWERUP_CONFIG) --only design,bench -D cpowerup=$$folder --out $$folder/signoff \
	    > $$folder/bench.log 2>&1; \
	  echo "2.4 bench on the $$name RTL from the zero start: $$(grep -E '^(PASS|FAIL|ERROR) +bench' $$folder/bench.log)"; \
	  [ -x $$folder/signoff/bench/obj/bench ] || { echo "bench-powerup-fault: FAIL  no bench built for $$name"; exit 1; }; \
	done
	@grep -qE "^ +fail run/test=hreset," $(POWERUP_FAULT_BUILD)/fault_22/bench.log \
	  || { echo "bench-powerup-fault: FAIL  the 2.4 hreset run does not fail on the 2.2 RTL"; exit 1; }
	@grep -qE "^PASS +bench" $(POWERUP_FAULT_BUILD)/mended/bench.log \
	  || { echo "bench-powerup-fault: FAIL  the 2.4 bench fails on the 2.4 RTL"; exit 1; }
	python3 tests/faults/power_up_starts.py $(POWERUP_FAULT_BUILD)/fault_23/signoff/bench/obj/bench \
	  --cases $(POWERUP_FAULT_BUILD)/fault_23/src/tests/cases --seeds $(POWERUP_FAULT_SEEDS) --expect fail \
	  --work $(POWERUP_FAULT_BUILD)/starts_23
	python3 tests/faults/power_up_starts.py $(POWERUP_FAULT_BUILD)/mended/signoff/bench/obj/bench \
	  --cases $(POWERUP_FAULT_BUILD)/mended/src/tests/cases --seeds $(POWERUP_FAULT_SEEDS) --expect pass \
	  --work $(POWERUP_FAULT_BUILD)/starts_24
	@echo "bench-powerup-fault: PASS  the power-up fails on the 2.3 RTL from random starts and passes on 2.4; the 2.4 hreset run fails on the 2.2 RTL"

# Power of a routed layout over the sign-off's workload, by kind, unit and register bank, in three
# windows: the whole run, the bursts (each slot's first beat to its last result word) and the gaps.
# The activity comes from a gate-level run of BREAKDOWN_COPY's bench, the power from one layout session
# a window with the sign-off's power settings, and the load duty of each bank from an RTL run of the
# 2.1 copy. A last session reads the sign-off's own TT parasitics, to show what the extraction moves.
BREAKDOWN_LAYOUT ?= $(METAL_OUT)
BREAKDOWN_SIGNOFF ?= build/signoff/pmud-metal
BREAKDOWN_COPY ?= $(METAL_BUILD)/src
BREAKDOWN_DUTY_COPY ?= $(CMETAL_BUILD)/src
BREAKDOWN_LIMITS ?= signoff/pmud.limits.toml
BREAKDOWN_TOLERANCE ?= 2
BREAKDOWN_SUM_TOLERANCE ?= 0.5
BREAKDOWN_OUT = $(abspath build/power_breakdown)
BREAKDOWN_SCRIPT = python3 scripts/power_breakdown.py
power_session = POWER_LAYOUT=$(abspath $(BREAKDOWN_LAYOUT)) POWER_SIGNOFF=$(abspath $(BREAKDOWN_SIGNOFF)) POWER_OUT=$(BREAKDOWN_OUT) \
	POWER_WINDOW=$(1) $(2) $(LAYOUT) flow/power_windows.tcl > $(BREAKDOWN_OUT)/logs/power_$(3).log 2>&1 \
	|| { tail -5 $(BREAKDOWN_OUT)/logs/power_$(3).log; exit 1; }
power_report = $(BREAKDOWN_SCRIPT) report --layout $(BREAKDOWN_LAYOUT) --signoff $(BREAKDOWN_SIGNOFF) --limits $(BREAKDOWN_LIMITS) \
	--work $(BREAKDOWN_OUT)

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)/logs && date +%s > $(BREAKDOWN_OUT)/logs/started
	$(BREAKDOWN_SCRIPT) windows --copy $(BREAKDOWN_COPY) --simulator "$(SIMULATION)" --work $(BREAKDOWN_OUT)
	$(BREAKDOWN_SCRIPT) gate --copy $(BREAKDOWN_COPY) --layout $(BREAKDOWN_LAYOUT) --verilate "$(GATE_SIMULATION)" \
	  --threads 8 --work $(BREAKDOWN_OUT)
	$(BREAKDOWN_SCRIPT) saif --layout $(BREAKDOWN_LAYOUT) --work $(BREAKDOWN_OUT)
	$(call power_session,whole,POWER_CLOCK_PINS=1,whole)
	$(call power_session,bursts,,bursts)
	$(call power_session,gaps,,gaps)
	$(call power_session,whole,POWER_NAME=whole_signoff_rc POWER_SPEF=$(abspath $(BREAKDOWN_SIGNOFF))/parasitics/TT.spef,whole_signoff_rc)
	$(BREAKDOWN_SCRIPT) duty --copy $(BREAKDOWN_DUTY_COPY) --simulator "$(SIMULATION)" --work $(BREAKDOWN_OUT)
	$(power_report) --tolerance $(BREAKDOWN_TOLERANCE) --sum-tolerance $(BREAKDOWN_SUM_TOLERANCE)
	@echo "power-breakdown: $$(( $$(date +%s) - $$(cat $(BREAKDOWN_OUT)/logs/started) )) s"

# the workload's slot windows from an RTL run of the 3.0 copy; the sign-off's power window of the
# levels 2.2 and 3.0 is the second slot's burst
.PHONY: power-window
power-window: power-source
	$(BREAKDOWN_SCRIPT) windows --copy $(POWER_BUILD)/src --simulator "$(SIMULATION)" --work $(POWER_OUT)/window

# Static drop of a routed layout over the workload's bursts, from a gate-level run of the copy's bench
# and one layout session with the power settings of the breakdown, fed at the sign-off's points. With
# IR_WINDOW_GRID, a settings file of grid additions, the layout's grid is rebuilt with them first, so
# that variants compare on the same currents. The sign-off folder gives the macro Liberty and port loads.
IR_WINDOW_LAYOUT ?= $(POWER_OUT)
IR_WINDOW_COPY ?= $(POWER_BUILD)/src
IR_WINDOW_SIGNOFF ?= build/signoff/pmud-power
IR_WINDOW_SETTINGS ?= $(POWER_SETTINGS)
IR_WINDOW_GRID ?=
IR_WINDOW_OUT ?= $(abspath build/ir_window)
.PHONY: ir-window
ir-window:
	@mkdir -p $(IR_WINDOW_OUT)
	$(BREAKDOWN_SCRIPT) windows --copy $(IR_WINDOW_COPY) --simulator "$(SIMULATION)" --work $(IR_WINDOW_OUT)
	$(BREAKDOWN_SCRIPT) gate --copy $(IR_WINDOW_COPY) --layout $(IR_WINDOW_LAYOUT) --verilate "$(GATE_SIMULATION)" \
	  --threads 8 --work $(IR_WINDOW_OUT)
	$(BREAKDOWN_SCRIPT) saif --layout $(IR_WINDOW_LAYOUT) --work $(IR_WINDOW_OUT)
	python3 scripts/feed_points.py $(IR_WINDOW_LAYOUT)/6_final.def --vsrc $(IR_WINDOW_OUT)/vdd.src $(IR_WINDOW_OUT)/vss.src
	IR_LAYOUT=$(abspath $(IR_WINDOW_LAYOUT)) IR_SIGNOFF=$(abspath $(IR_WINDOW_SIGNOFF)) IR_DIR=$(IR_WINDOW_OUT)/ir \
	  IR_SAIF=$(IR_WINDOW_OUT)/saif/bursts.saif IR_SOURCES_VDD=$(IR_WINDOW_OUT)/vdd.src IR_SOURCES_VSS=$(IR_WINDOW_OUT)/vss.src \
	  IR_GRID=$(IR_WINDOW_GRID) LAYOUT_SETTINGS=$(IR_WINDOW_SETTINGS) $(LAYOUT) flow/ir_window.tcl \
	  > $(IR_WINDOW_OUT)/ir.log 2>&1 || { tail -5 $(IR_WINDOW_OUT)/ir.log; exit 1; }
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(IR_WINDOW_OUT)/ir.log

# the report's own checks, each fed a damaged input that must make it fail
power-breakdown-cases:
	$(BREAKDOWN_SCRIPT) cases --layout $(BREAKDOWN_LAYOUT) --signoff $(BREAKDOWN_SIGNOFF) --limits $(BREAKDOWN_LIMITS) --work $(BREAKDOWN_OUT)
