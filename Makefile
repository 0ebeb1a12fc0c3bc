SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# BUILD LAYOUT
# build/LEVEL/synth/LEVEL.v       netlist, with reports and stages beside it
# build/LEVEL/pnr/N_stage.odb     layout stages, each also as N_stage.def
# build/LEVEL/views/              LEVEL.lef, LEVEL.gds, LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
# build/signoff-work/             sign-off runs of lint, CI and early checks
# build/signoff/LEVEL/            whole sign-off runs
PLACED_DEF = build/$(1)/pnr/3_place.def

# SOURCES
design_field = $(shell scripts/design_field $(1) $(2))
TOP_SOURCES := $(call design_field,design.json,files)
TILE_SOURCES := $(call design_field,designs/isp_tile.json,files)

# RELEASE
# The sources build release 1.7; earlier releases are rebuilt from their own commits
# (see EARLIER RELEASES)
RELEASE := 1.7
REL_SOURCE :=
REL_SOURCES_READY :=
REL_TILE_DESIGN := designs/isp_tile.json
REL_TOP_DESIGN := design.json
REL_BUILD := build
REL_TILE_SYNTH := build/isp_tile/synth
REL_TOP_SYNTH := build/isp_top/synth
REL_TILE_PNR := build/isp_tile/pnr
REL_TOP_PNR := build/isp_top/pnr
REL_TILE_VIEWS := build/isp_tile/views
REL_TOP_VIEWS := build/isp_top/views
REL_SIGNOFF := isp_tile isp_top
REL_LAYOUTS := layout-tile layout-top top-gds top-views
REL_SPARES :=
REL_REPORTS := runs/reports
HANDOFF := build/handoff
REL_TILE_SOURCES := $(addprefix $(REL_SOURCE),$(TILE_SOURCES))
FLAT := $(REL_BUILD)/flat
REL_TOP_SOURCES := $(addprefix $(REL_SOURCE),$(TOP_SOURCES))

BENCH_LIST := $(REL_SOURCE)tb/isp_tb.f
BENCH_TOP = $(call design_field,$(REL_TOP_DESIGN),bench.top)
BENCH_MODELS := $(REL_SOURCE)tb/models/ICGx2_ASAP7_75t_L.sv $(REL_SOURCE)tb/models/fakeram_256x128.sv
BENCH_SOURCES = $(addprefix -I ,$(call design_field,$(REL_TOP_DESIGN),bench.inc)) $(BENCH_MODELS) $(REL_TOP_SOURCES)
CLOCK_PERIOD_NS := 0.625
NUM_TILES ?=
TEST ?= workload
# Name of the run that the flat timing reports are recorded under, if any
RUN ?=
# More options of the whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=
SEED ?= 1

.PHONY: gate-checks formal FORCE synth synth-tile synth-top equiv equiv-tile equiv-top equiv-final equiv-final-tile equiv-final-top lint sim bench xcheck \
	early early-tile early-top floorplan-check floorplan-check-tile floorplan-check-top spare-census spare-census-tile spare-census-top slvt ci ci-bench ci-build ci-top-layout-checks ci-other-checks signoff handoff \
	scan-shift scan-shift-tile scan-shift-top flat-timing release-layouts model-test

# LINT
lint: $(REL_SOURCES_READY)
	$(call lint,isp_top,$(REL_TOP_SOURCES),build/signoff-work/lint)

# SIMULATION
# The bench's own models of the clock gate and the SRAM serve these runs;
# sign-off takes the kit's
sim: $(REL_SOURCES_READY)
	$(call simulate,$(BENCH_LIST),$(BENCH_TOP),+test=$(TEST) +period_ns=$(CLOCK_PERIOD_NS),$(SEED),$(BENCH_SOURCES))

bench: $(REL_SOURCES_READY)
	failed=0; runs=0; \
	list=$$(scripts/design_field $(REL_TOP_DESIGN) bench.plusargs --lines) \
		|| { echo "bench: cannot read the runs of $(REL_TOP_DESIGN)"; exit 1; }; \
	while read -r plusargs; do \
		[[ -n $$plusargs ]] || continue; \
		runs=$$((runs + 1)); \
		echo "== bench $$plusargs"; \
		log=$$(mktemp); \
		if $(call simulate,$(BENCH_LIST),$(BENCH_TOP),$$plusargs +period_ns=$(CLOCK_PERIOD_NS),1,$(BENCH_SOURCES)) </dev/null 2>&1 | tee $$log \
			&& [[ $$(tail -n 1 $$log) == "BENCH PASS" ]]; then \
			echo "== bench $$plusargs: pass"; \
		else \
			echo "== bench $$plusargs: fail"; \
			failed=$$((failed + 1)); \
		fi; \
		rm -f $$log; \
	done <<<"$$list"; \
	if [[ $$runs -eq 0 ]]; then echo "bench: no run listed in $(REL_TOP_DESIGN)"; exit 1; fi; \
	[[ $$failed -eq 0 ]]

# The bench with the clock-gate assertions of checks/ bound into the RTL. Sign-off's
# design check refuses a bind in its own bench, so they run here, in CI and in each
# fault of the sign-off configurations.
gate-checks: $(REL_SOURCES_READY)
	$(MAKE) --no-print-directory bench BENCH_LIST=$(REL_SOURCE)checks/isp_checks.f

# The scan-shift proof of the clock gate in checks/formal. Its second task swaps in a
# cell that ignores the test enable, and must fail, so that a proof that holds of
# any cell does not pass.
FORMAL_DIR := $(REL_BUILD)/formal

formal: $(REL_SOURCES_READY)
	scripts/formal_proof $(REL_SOURCE)checks/formal/isp_clock_gate_shift.sby $(FORMAL_DIR) shift=PASS broken=FAIL

# Known-answer cases of the reference model
model-test: $(REL_SOURCES_READY)
	mkdir -p $(REL_BUILD)/model
	printf '%s\n' $(REL_SOURCE)model/isp_model_pkg.sv $(REL_SOURCE)model/isp_model_test.sv >$(REL_BUILD)/model/test.f
	$(call simulate,$(REL_BUILD)/model/test.f,isp_model_test,,1,-I $(REL_SOURCE)model)

# Four-state run: no control output is unknown after reset
xcheck: $(REL_SOURCES_READY)
	$(call simulate,$(REL_SOURCE)tb/isp_xcheck_tb.f,isp_xcheck_tb,,1,$(REL_TOP_SOURCES))

# SYNTHESIS
# The top is timed with the tile's slow view and abstract, so the tile's layout
# comes first. (These were once taken only where they existed when make started,
# so one make from an empty build synthesized the top without them, unlike CI.)
SYNTH_TILE_VIEW_FILES := build/isp_tile/views/isp_tile_SS.lib build/isp_tile/views/isp_tile.lef
SYNTH_TILE_VIEWS := build/isp_tile/views

synth: synth-tile synth-top
synth-tile: build/isp_tile/synth/isp_tile.v
synth-top: build/isp_top/synth/isp_top.v

build/isp_tile/synth/inputs.sha: FORCE
	scripts/stamp $@ --text "$(SYNTH_VERSION)" tools/synth.tcl /opt/signoff/sdc.tcl \
		constraints/isp_tile.sdc constraints/isp_tile_func.sdc $(TILE_SOURCES)

build/isp_tile/synth/isp_tile.v: build/isp_tile/synth/inputs.sha
	$(call synthesize,isp_tile,build/isp_tile/synth,-,-,$(TILE_SOURCES))

build/isp_top/synth/inputs.sha: $(SYNTH_TILE_VIEW_FILES) FORCE
	scripts/stamp $@ --text "$(SYNTH_VERSION) NUM_TILES=$(NUM_TILES)" tools/synth.tcl /opt/signoff/sdc.tcl \
		constraints/isp_top.sdc constraints/isp_top_func.sdc $(SYNTH_TILE_VIEW_FILES) $(TOP_SOURCES)

build/isp_top/synth/isp_top.v: build/isp_top/synth/inputs.sha
	$(call synthesize,isp_top,build/isp_top/synth,$(SYNTH_TILE_VIEWS),$(or $(NUM_TILES),-),$(TOP_SOURCES))

# EQUIVALENCE
# The synthesized netlists against the RTL, with scan_en held low
equiv: equiv-tile equiv-top

equiv-tile: synth-tile
	$(call equivalence,isp_tile,build/isp_tile/synth/isp_tile.v,build/isp_tile/synth/equiv,build/isp_tile/synth/stages,$(TILE_SOURCES))

equiv-top: synth-top
	$(call equivalence,isp_top,build/isp_top/synth/isp_top.v,build/isp_top/synth/equiv,build/isp_top/synth/stages,$(TOP_SOURCES))

# The routed, scan-stitched netlists against the RTL. The scan outputs, which the
# RTL ties low and the chains drive, are left out, and so are the tiles' scan
# inputs at the top, which the tile's own proof shows unread with scan_en low. The
# spare flops, which nothing reads, are free registers of the proof and need no match.
equiv-final: equiv-final-tile equiv-final-top

equiv-final-tile: $(FLAT)/inputs/isp_tile.v build/isp_tile/synth/isp_tile.v $(REL_SOURCES_READY)
	$(call equivalence,isp_tile,$<,$(REL_TILE_PNR)/equiv,build/isp_tile/synth/stages,$(REL_TILE_SOURCES),scan_out)

equiv-final-top: $(FLAT)/inputs/isp_top.v build/isp_top/synth/isp_top.v $(REL_SOURCES_READY)
	$(call equivalence,isp_top,$<,$(REL_TOP_PNR)/equiv,build/isp_top/synth/stages,$(REL_TOP_SOURCES),scan_out,isp_tile/scan_in)

# The registers of this release's synthesized netlists against an earlier release's RTL,
# paired one to one by name. Each release's list names the registers and pins that
# changed since that release, each left out or renamed with its reason. Generated
# files, committed: the reports.
EQUIV_RELEASES := 1.4 1.5 1.6
EQUIV_RELEASE_GOALS := $(addprefix equiv-release-,$(EQUIV_RELEASES))
equiv_release_dir = build/equiv-release-$(1)
equiv_release_list = designs/equiv_release$(subst .,,$(1)).tsv
equiv_release_report = runs/reports/equiv_release$(subst .,,$(1)).txt

.PHONY: $(EQUIV_RELEASE_GOALS) $(addsuffix -tile,$(EQUIV_RELEASE_GOALS)) $(addsuffix -top,$(EQUIV_RELEASE_GOALS))

$(EQUIV_RELEASE_GOALS): equiv-release-%: equiv-release-%-tile equiv-release-%-top
	python3 scripts/equiv_release_report.py --old $* --old-commit $(call release_commit,$*) \
		--level isp_tile $(call equiv_release_dir,$*)/isp_tile/summary.tsv build/isp_tile/synth/isp_tile.v \
		--level isp_top $(call equiv_release_dir,$*)/isp_top/summary.tsv build/isp_top/synth/isp_top.v \
		--out $(call equiv_release_report,$*)

build/equiv-release-%/src/design.json:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(call release_commit,$*) rtl constraints designs design.json | tar -x -C $(@D)

$(addsuffix -tile,$(EQUIV_RELEASE_GOALS)): equiv-release-%-tile: synth-tile build/equiv-release-%/src/design.json
	$(call equivalence_release,isp_tile,build/isp_tile/synth/isp_tile.v,$(call equiv_release_dir,$*)/isp_tile,$(call equiv_release_list,$*),$(call equiv_release_dir,$*)/src,-,$$(scripts/design_field $(call equiv_release_dir,$*)/src/designs/isp_tile.json files))

$(addsuffix -top,$(EQUIV_RELEASE_GOALS)): equiv-release-%-top: synth-top build/equiv-release-%/src/design.json
	$(call equivalence_release,isp_top,build/isp_top/synth/isp_top.v,$(call equiv_release_dir,$*)/isp_top,$(call equiv_release_list,$*),$(call equiv_release_dir,$*)/src,$(or $(NUM_TILES),-),$$(scripts/design_field $(call equiv_release_dir,$*)/src/design.json files))

# LAYOUT
-include flow/isp_tile.mk
-include flow/isp_top.mk

# EARLY CHECKS
# On the placed DEF once the flow has placed the level, else on its netlist
early: early-tile early-top

early-tile: synth-tile
	input=$(call PLACED_DEF,isp_tile); [[ -f $$input ]] || input=build/isp_tile/synth/isp_tile.v; \
	signoff run signoff/isp_tile.toml --early $$input --out build/signoff-work/isp_tile.early

early-top: synth-top
	input=$(call PLACED_DEF,isp_top); [[ -f $$input ]] || input=build/isp_top/synth/isp_top.v; \
	signoff run signoff/isp_top.toml --early $$input --out build/signoff-work/isp_top.early

# FLOORPLAN, SCAN AND SLVT TARGETS
# The placed design and the flow's settings against the plan's targets
floorplan-check: floorplan-check-tile floorplan-check-top

floorplan-check-tile:
	CHECK_LEVEL=isp_tile openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

floorplan-check-top:
	CHECK_LEVEL=isp_top openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Each level placed, and routed, where repair has swapped cells to SLVT by slack
slvt:
	scripts/slvt_share.tcl $(call PLACED_DEF,isp_tile)
	scripts/slvt_share.tcl $(call PLACED_DEF,isp_top)
	scripts/slvt_share.tcl $(REL_TILE_PNR)/6_final.def
	scripts/slvt_share.tcl $(REL_TOP_PNR)/6_final.def

# SPARE CENSUS
# Islands, spares by cell type, tie cells and reach of each level's final layout
# against the plan, and the spares in use against the release's list
census = CENSUS_LEVEL=$(1) CENSUS_DEF=$(2)/6_final.def CENSUS_REPORT=$(2)/spare_census.txt CENSUS_USED=$(REL_SPARES) \
	openroad -exit -no_init -no_splash scripts/spare_census.tcl

spare-census-tile:
	$(call census,isp_tile,$(REL_TILE_PNR))

spare-census-top:
	$(call census,isp_top,$(REL_TOP_PNR))

# Generated file, committed: both levels' reports of scripts/spare_census.tcl
spare-census: spare-census-tile spare-census-top
	mkdir -p $(REL_REPORTS)
	{ echo "generated by scripts/spare_census.tcl$(if $(RUN), in run $(RUN)), release $(RELEASE), commit $$(git rev-parse --short HEAD), final DEF sha256" \
		"isp_tile $$(sha256sum $(REL_TILE_PNR)/6_final.def | cut -c1-12), isp_top $$(sha256sum $(REL_TOP_PNR)/6_final.def | cut -c1-12)"; \
		cat $(REL_TILE_PNR)/spare_census.txt $(REL_TOP_PNR)/spare_census.txt; } >$(REL_REPORTS)/spare_census.txt

# ABSTRACTS
# The SoC must see no change at the pins, so each level's abstract has release 1.1's
# size and pin shapes, in the same order
ABSTRACT_REFERENCE := runs/reports/release-1.1
ABSTRACT_HANDOFF ?= build/release-1.1/src/build/handoff

.PHONY: abstract-check abstract-reference

abstract-check: $(REL_TILE_VIEWS)/isp_tile.lef $(REL_TOP_VIEWS)/isp_top.lef
	failed=""; \
	for level in isp_tile isp_top; do \
		views=$$([[ $$level == isp_tile ]] && echo $(REL_TILE_VIEWS) || echo $(REL_TOP_VIEWS)); \
		python3 scripts/abstract_pins.py $$views/$$level.lef --macro $$level >$$views/$$level.pins; \
		if diff $(ABSTRACT_REFERENCE)/$$level.pins $$views/$$level.pins >$$views/pins.diff; then \
			echo "abstract-check $$level: size and $$(grep -c '^pin' $$views/$$level.pins) pin shapes equal release 1.1's"; \
		else \
			echo "abstract-check $$level: differs from release 1.1's"; head -n 20 $$views/pins.diff; failed="$$failed $$level"; \
		fi; \
	done; \
	[[ -z $$failed ]]

# Generated files, committed: release 1.1's lists, from its hand-off as make release-1.1
# builds it
abstract-reference:
	mkdir -p $(ABSTRACT_REFERENCE)
	for level in isp_tile isp_top; do \
		python3 scripts/abstract_pins.py $(ABSTRACT_HANDOFF)/$$level/$$level.lef --macro $$level >$(ABSTRACT_REFERENCE)/$$level.pins; \
	done

# SCAN SHIFT
# Every chain of the routed netlists in four states: the tile whole, and the top with
# both levels cut to the fan-in of the scan pins, which is all that shift mode reads
SCAN_DIR := $(REL_BUILD)/scan
SCAN_MODELS := $(SCAN_DIR)/cells.v
SCAN_TILE_CHAINS := build/isp_tile/pnr/scan_chains.txt
SCAN_TOP_CHAINS := build/isp_top/pnr/scan_chains.txt
SCAN_TILE_NETLIST ?= $(SCAN_DIR)/isp_tile.v
SCAN_TOP_NETLISTS ?= $(SCAN_DIR)/isp_tile_shift_cone.v $(SCAN_DIR)/isp_top_shift_cone.v
SCAN_SRAM_MODEL := tb/models/fakeram_256x128.sv

# $(call scan_netlist,LEVEL,CONE,DEF) writes the target from the level's final DEF
scan_netlist = mkdir -p $(SCAN_DIR) && SCAN_LEVEL=$(1) SCAN_CONE=$(2) SCAN_NETLIST=$@ SCAN_DEF=$(3) \
	SCAN_TILE_LEF=$(REL_TILE_VIEWS)/isp_tile.lef $(PNR_SCRIPT) scripts/scan_netlist.tcl >$(basename $@).log 2>&1 \
	|| { tail -n 20 $(basename $@).log; exit 1; }

$(SCAN_MODELS): scripts/scan_models.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_MODELS=$@ tclsh scripts/scan_models.tcl

$(SCAN_DIR)/isp_tile.v: $(REL_TILE_PNR)/6_final.def scripts/scan_netlist.tcl
	$(call scan_netlist,isp_tile,0,$<)

$(SCAN_DIR)/isp_tile_shift_cone.v: $(REL_TILE_PNR)/6_final.def scripts/scan_netlist.tcl
	$(call scan_netlist,isp_tile,1,$<)

$(SCAN_DIR)/isp_top.v: $(REL_TOP_PNR)/6_final.def $(REL_TILE_VIEWS)/isp_tile.lef scripts/scan_netlist.tcl
	$(call scan_netlist,isp_top,0,$<)

$(SCAN_DIR)/isp_top_shift_cone.v: $(REL_TOP_PNR)/6_final.def $(REL_TILE_VIEWS)/isp_tile.lef scripts/scan_netlist.tcl
	$(call scan_netlist,isp_top,1,$<)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_MODELS) $(SCAN_TILE_NETLIST)
	$(call simulate,tb/isp_scan_tb.f,isp_scan_tile_tb,+tile_chains=$(SCAN_TILE_CHAINS),1,$(SCAN_MODELS) $(SCAN_TILE_NETLIST)) \
		| tee $(SCAN_DIR)/isp_tile_shift.log

scan-shift-top: $(SCAN_MODELS) $(SCAN_TOP_NETLISTS)
	$(call simulate,tb/isp_scan_tb.f,isp_scan_tb,+tile_chains=$(SCAN_TILE_CHAINS) +top_chains=$(SCAN_TOP_CHAINS),1,$(SCAN_MODELS) $(SCAN_SRAM_MODEL) $(SCAN_TOP_NETLISTS)) \
		| tee $(SCAN_DIR)/isp_top_shift.log

# FLAT TIMING
# Both levels' final layouts as netlists, each tile copy with its own SPEF path, one
# mode and corner a session; the crossbar pair and insertion tables go to the
# release's reports in runs/reports
FLAT_RUNS := func/SS func/FF shift/SS shift/FF
FLAT_REPORTS := crossbar_pairs.tsv crossbar_legs.tsv flat_timing.rst
# The hand-off's constraints of the top, which carry its own mean clock arrival
FLAT_SDC_DIR := $(REL_BUILD)/handoff_work/isp_top
FLAT_SDC := $(FLAT_SDC_DIR)/isp_top_func.sdc $(FLAT_SDC_DIR)/isp_top_shift.sdc

# Every run's worst setup and hold must be at least zero
flat-timing: $(addprefix $(REL_REPORTS)/,$(FLAT_REPORTS))
	python3 scripts/flat_check.py $(addprefix $(FLAT)/,$(FLAT_RUNS))

$(FLAT)/inputs/isp_tile.v: $(REL_TILE_PNR)/6_final.odb scripts/flat_inputs.tcl
	mkdir -p $(FLAT)
	FLAT_LEVEL=isp_tile FLAT_DEF=$(REL_TILE_PNR)/6_final.def FLAT_SPEF=$(REL_TILE_PNR)/6_final.spef \
		FLAT_INPUT_DIR=$(FLAT)/inputs $(PNR_SCRIPT) scripts/flat_inputs.tcl >$(FLAT)/inputs_isp_tile.log 2>&1 \
		|| { tail -n 30 $(FLAT)/inputs_isp_tile.log; exit 1; }

$(FLAT)/inputs/isp_top.v: $(REL_TOP_PNR)/6_final.odb $(REL_TILE_VIEWS)/isp_tile.lef scripts/flat_inputs.tcl
	mkdir -p $(FLAT)
	FLAT_LEVEL=isp_top FLAT_DEF=$(REL_TOP_PNR)/6_final.def FLAT_SPEF=$(REL_TOP_PNR)/6_final.spef \
		FLAT_TILE_LEF=$(REL_TILE_VIEWS)/isp_tile.lef FLAT_INPUT_DIR=$(FLAT)/inputs $(PNR_SCRIPT) scripts/flat_inputs.tcl >$(FLAT)/inputs_isp_top.log 2>&1 \
		|| { tail -n 30 $(FLAT)/inputs_isp_top.log; exit 1; }

$(FLAT)/%/summary.tsv: $(FLAT)/inputs/isp_tile.v $(FLAT)/inputs/isp_top.v scripts/flat_timing.tcl $(PNR_HOOKS) \
		constraints/isp_top.sdc constraints/isp_top_func.sdc constraints/isp_top_shift.sdc $(FLAT_SDC)
	FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) FLAT_INPUT_DIR=$(FLAT)/inputs \
		FLAT_SDC=$(FLAT_SDC_DIR)/isp_top_$(word 1,$(subst /, ,$*)).sdc \
		FLAT_OUT_DIR=$(FLAT)/$* $(PNR) scripts/flat_timing.tcl \
		>$(FLAT)/$(subst /,_,$*).log 2>&1 || { tail -n 30 $(FLAT)/$(subst /,_,$*).log; exit 1; }

# Generated files, committed: the pair, leg and insertion tables of the runs above
$(addprefix $(REL_REPORTS)/,$(FLAT_REPORTS)) &: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.tsv) scripts/flat_report.tcl
	FLAT_RUN_NAME=$(RUN) FLAT_RUN_DIR=$(FLAT) FLAT_TILE_DEF=$(REL_TILE_PNR)/6_final.def FLAT_TOP_DEF=$(REL_TOP_PNR)/6_final.def \
		FLAT_RELEASE=$(RELEASE) tclsh scripts/flat_report.tcl >$(FLAT)/report.log
	mkdir -p $(REL_REPORTS)
	cp $(addprefix $(FLAT)/report/,$(FLAT_REPORTS)) $(REL_REPORTS)/

# SLACK BY GROUP
# Each level's worst setup and hold by group of endpoints at one or more layout stages,
# with what limits each group's worst path: logic depth, wire, fanout, SLVT cells and
# the clock's arrival at both ends
#   make slack-groups GROUP_STAGES="3_place 4_clock"
GROUP_STAGES ?= 3_place 4_clock 6_final
GROUP_DIR ?= $(REL_BUILD)/groups

.PHONY: slack-groups
slack-groups:
	mkdir -p $(GROUP_DIR)
	for level in isp_tile isp_top; do \
		for stage in $(GROUP_STAGES); do \
			GROUP_LEVEL=$$level GROUP_STAGE=$$stage GROUP_PNR_DIR=$$([[ $$level == isp_tile ]] && echo $(REL_TILE_PNR) || echo $(REL_TOP_PNR)) \
			GROUP_TILE_VIEWS=$(REL_TILE_VIEWS) GROUP_OUT=$(GROUP_DIR)/$${level}_$${stage}_func.txt \
			$(PNR_SCRIPT) scripts/slack_by_group.tcl >$(GROUP_DIR)/$${level}_$${stage}.log 2>&1 \
				|| { tail -n 20 $(GROUP_DIR)/$${level}_$${stage}.log; exit 1; }; \
			column -t -s $$'\t' $(GROUP_DIR)/$${level}_$${stage}_func.txt | cut -c 1-160; \
		done; \
	done

# ENDPOINT COMPARISON
# Each level's final reading against flat timing and sign-off, endpoint by endpoint,
# in both modes at SS and FF, and the setup and hold margins that follow from it.
# Sign-off's runs are read from ENDPOINT_SIGNOFF and must have finished.
ENDPOINT_DIR := $(REL_BUILD)/endpoints
ENDPOINT_SIGNOFF := build/signoff
ENDPOINT_REPORT := $(REL_REPORTS)/endpoint_compare.txt
ENDPOINT_FLOW := $(foreach level,isp_tile isp_top,$(foreach mode,func shift,$(ENDPOINT_DIR)/flow/$(level)_$(mode).tsv))
ENDPOINT_FLAT := $(foreach run,$(FLAT_RUNS),$(ENDPOINT_DIR)/flat/$(run)/endpoints.tsv)

# POWER SOURCES
# Each level's committed power sources against the ones that its grid analysis writes
# from the final layout
.PHONY: power-sources-check
power-sources-check: power-sources-check-tile power-sources-check-top

.PHONY: endpoint-compare

endpoint-compare: $(ENDPOINT_FLOW) $(ENDPOINT_FLAT)
	python3 scripts/endpoint_compare.py --flow $(ENDPOINT_DIR)/flow --flat $(ENDPOINT_DIR)/flat --signoff $(ENDPOINT_SIGNOFF) \
		--tile-def $(REL_TILE_PNR)/6_final.def --top-def $(REL_TOP_PNR)/6_final.def --release $(RELEASE) --run '$(RUN)' \
		--details $(ENDPOINT_DIR)/endpoints.tsv --out $(ENDPOINT_REPORT)

# $(call endpoint_slacks,LEVEL,PNR_DIR): the level's final reading in the mode of the target's stem
endpoint_slacks = mkdir -p $(dir $@) && ENDPOINT_LEVEL=$(1) ENDPOINT_MODE=$* ENDPOINT_PNR_DIR=$(2) \
	ENDPOINT_TILE_VIEWS=$(REL_TILE_VIEWS) ENDPOINT_OUT=$@ $(PNR_SCRIPT) scripts/endpoint_slacks.tcl \
	>$(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

$(ENDPOINT_DIR)/flow/isp_tile_%.tsv: $(REL_TILE_PNR)/6_final.odb $(REL_TILE_PNR)/6_final.spef scripts/endpoint_slacks.tcl \
		$(PNR_HOOKS) flow/common/procs.tcl flow/isp_tile/setup.tcl constraints/isp_tile.sdc constraints/isp_tile_%.sdc
	$(call endpoint_slacks,isp_tile,$(REL_TILE_PNR))

$(ENDPOINT_DIR)/flow/isp_top_%.tsv: $(REL_TOP_PNR)/6_final.odb $(REL_TOP_PNR)/6_final.spef $(REL_TILE_VIEWS)/isp_tile_SS.lib \
		$(REL_TILE_VIEWS)/isp_tile_FF.lib scripts/endpoint_slacks.tcl $(PNR_HOOKS) flow/common/procs.tcl flow/isp_top/setup.tcl \
		constraints/isp_top.sdc constraints/isp_top_%.sdc
	$(call endpoint_slacks,isp_top,$(REL_TOP_PNR))

# The flat sessions run one after another, each on the script's own thread count
$(ENDPOINT_FLAT) &: $(FLAT)/inputs/isp_tile.v $(FLAT)/inputs/isp_top.v scripts/flat_timing.tcl $(PNR_HOOKS) \
		constraints/isp_top.sdc constraints/isp_top_func.sdc constraints/isp_top_shift.sdc $(FLAT_SDC)
	for run in $(FLAT_RUNS); do \
		mkdir -p $(ENDPOINT_DIR)/flat/$$run; \
		FLAT_MODE=$${run%/*} FLAT_CORNER=$${run#*/} FLAT_INPUT_DIR=$(FLAT)/inputs FLAT_OUT_DIR=$(ENDPOINT_DIR)/flat/$$run \
			FLAT_SDC=$(FLAT_SDC_DIR)/isp_top_$${run%/*}.sdc \
			FLAT_ENDPOINTS=$(ENDPOINT_DIR)/flat/$$run/endpoints.tsv $(PNR_SCRIPT) scripts/flat_timing.tcl \
			>$(ENDPOINT_DIR)/flat/$${run%/*}_$${run#*/}.log 2>&1 \
			|| { tail -n 30 $(ENDPOINT_DIR)/flat/$${run%/*}_$${run#*/}.log; exit 1; }; \
	done

# POWER
# Generated files, committed: each level's sign-off power by group, kind, unit and
# threshold flavour, and the clock gates' duty on the workload
KIT := $(FLOW_HOME)/platforms/asap7
POWER_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
POWER_SEQ_LIBS := $(foreach vt,LVT SLVT,$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_REPORTS := $(addprefix $(REL_REPORTS)/,power_isp_tile.txt power_isp_top.txt clock_gates.txt)

.PHONY: power-breakdown

power-breakdown: $(POWER_REPORTS)

$(REL_REPORTS)/power_isp_tile.txt: build/signoff/isp_tile/report.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --signoff build/signoff/isp_tile --def $(REL_TILE_PNR)/6_final.def --rtl rtl \
		--top isp_tile --lef $(POWER_LEFS) --liberty $(POWER_SEQ_LIBS) --out $@

$(REL_REPORTS)/power_isp_top.txt: build/signoff/isp_top/report.json build/signoff/isp_tile/report.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --signoff build/signoff/isp_top --def $(REL_TOP_PNR)/6_final.def --rtl rtl \
		--top isp_top --lef $(POWER_LEFS) $(KIT)/lef/fakeram_256x128.lef $(REL_TILE_VIEWS)/isp_tile.lef \
		--liberty $(POWER_SEQ_LIBS) $(KIT)/lib/NLDM/fakeram_256x128.lib --limits signoff/isp_top.limits.toml \
		--block isp_tile=build/signoff/isp_tile --out $@

$(REL_REPORTS)/clock_gates.txt: build/signoff/isp_tile/report.json build/signoff/isp_top/report.json \
		scripts/clock_gate_duty.py scripts/power_breakdown.py
	python3 scripts/clock_gate_duty.py --root $(CURDIR) --design design.json --models $(BENCH_MODELS) \
		--level isp_tile $(REL_TILE_PNR)/6_final.def build/signoff/isp_tile \
		--level isp_top $(REL_TOP_PNR)/6_final.def build/signoff/isp_top \
		--lef $(POWER_LEFS) $(KIT)/lef/fakeram_256x128.lef $(REL_TILE_VIEWS)/isp_tile.lef \
		--period-ns $(CLOCK_PERIOD_NS) --work build/power/duty --out $@

# POWER ESTIMATE
# One level's power at TT on the workload, from one layout stage. The stage's netlist
# runs in the main bench: for the tile in all twelve copies, with copy 0's activity
# kept; for the top around RTL tiles, whose power is the tile's figure given as
# POWER_TILE_MW. The stage is then timed with its wires estimated, or extracted where
# a SPEF is given.
#   make power-estimate POWER_STAGE=3_place
#   make power-estimate POWER_STAGE=6_final POWER_REFERENCE=build/signoff/isp_tile/power/instances.tsv
#   make power-estimate POWER_LEVEL=isp_top POWER_STAGE=4_clock POWER_TILE_MW=8.69
POWER_LEVEL ?= isp_tile
POWER_STAGE ?= 3_place
POWER_PNR_DIR = $(if $(filter isp_top,$(POWER_LEVEL)),$(REL_TOP_PNR),$(REL_TILE_PNR))
POWER_DB ?= $(POWER_PNR_DIR)/$(POWER_STAGE).odb
POWER_SPEF ?= $(if $(filter 6_final,$(POWER_STAGE)),$(POWER_PNR_DIR)/6_final.spef)
POWER_OUT ?= $(REL_BUILD)/power/$(POWER_LEVEL)/$(POWER_STAGE)
POWER_REFERENCE ?=
POWER_TILE_MW ?=
ifeq ($(POWER_LEVEL),isp_top)
POWER_SCOPE := isp_tb.dut
POWER_RTL = $(REL_TILE_SOURCES)
POWER_SRAM_MW = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/isp_top.limits.toml", "rb"))["power"]["macro_mw"]["fakeram_256x128"])')
POWER_MACRO_MW = fakeram_256x128 $(POWER_SRAM_MW) isp_tile $(POWER_TILE_MW)
else
POWER_SCOPE := isp_tb.dut.g_tile[0].u_tile
POWER_RTL = $(filter-out $(REL_SOURCE)rtl/tile/%,$(REL_TOP_SOURCES))
POWER_MACRO_MW =
endif
POWER_BENCH_SOURCES = $(addprefix -I ,$(call design_field,$(REL_TOP_DESIGN),bench.inc)) \
	$(SCAN_MODELS) $(REL_SOURCE)tb/models/scan_clock_gate.sv $(REL_SOURCE)tb/models/fakeram_256x128.sv $(POWER_RTL)

.PHONY: power-estimate
power-estimate: $(POWER_OUT)/power.rpt

$(POWER_OUT)/netlist.v: $(POWER_DB) scripts/power_netlist.tcl
	mkdir -p $(POWER_OUT)
	POWER_STAGE=$(POWER_DB) POWER_NETLIST=$@ $(PNR) scripts/power_netlist.tcl >$(POWER_OUT)/netlist.log 2>&1 \
		|| { tail -n 30 $(POWER_OUT)/netlist.log; exit 1; }

# The kit's flop models hold QN, so starting every variable at 1 starts every register
# at 0, as the sign-off's own run of the workload does. POWER_REGISTER_START=1 starts
# them at 1 instead, to show how much the figure owes to the start state.
POWER_REGISTER_START ?= 0
$(POWER_OUT)/activity.saif: $(POWER_OUT)/netlist.v $(SCAN_MODELS) $(REL_SOURCES_READY)
	$(call simulate_activity,$(BENCH_LIST),$(BENCH_TOP),+test=workload +period_ns=$(CLOCK_PERIOD_NS),1,$(POWER_BENCH_SOURCES) $<,$@,$(POWER_SCOPE),$(POWER_LEVEL),$(if $(filter 1,$(POWER_REGISTER_START)),0,1)) \
		</dev/null >$(POWER_OUT)/activity.log 2>&1 || { tail -n 30 $(POWER_OUT)/activity.log; exit 1; }
	[[ $$(tail -n 1 $(POWER_OUT)/activity.log) == "BENCH PASS" ]] || { tail -n 30 $(POWER_OUT)/activity.log; rm -f $@; exit 1; }

$(POWER_OUT)/power.rpt: $(POWER_OUT)/activity.saif $(POWER_DB) $(POWER_SPEF) scripts/power_estimate.tcl
	$(if $(filter isp_top,$(POWER_LEVEL)),$(if $(POWER_TILE_MW),,$(error name the tile's power in mW as POWER_TILE_MW)))
	THREADS=$(PNR_THREADS) ISP_TILE_VIEWS_DIR=$(CURDIR)/$(REL_TILE_VIEWS) POWER_LEVEL=$(POWER_LEVEL) POWER_STAGE=$(POWER_DB) \
		POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$< POWER_SCOPE='$(subst .,/,$(POWER_SCOPE))' POWER_OUT=$(POWER_OUT) \
		POWER_REFERENCE=$(POWER_REFERENCE) POWER_MACRO_MW='$(POWER_MACRO_MW)' \
		$(PNR) scripts/power_estimate.tcl >$(POWER_OUT)/estimate.log 2>&1 || { tail -n 30 $(POWER_OUT)/estimate.log; exit 1; }
	cat $@

# CONTINUOUS INTEGRATION
CI_CHECKS := lock,design,bench
# Mutants and coverage run once, at the top, whose bench tests every tile copy
CI_TOP_CHECKS := $(CI_CHECKS),mutants,coverage
# The routed layout of each level: unconstrained endpoints, constraints that match
# nothing, illegal macros, unconnected supplies, unrouted nets, router violations
# and negative slack fail CI unless tb/pending lists them
comma := ,
CI_LAYOUT_CHECKS := placement,macros,grid,routing,sdc,constrained,exceptions,slack
REL_TILE_SIGNOFF := $(word 1,$(REL_SIGNOFF))
REL_TOP_SIGNOFF := $(word 2,$(REL_SIGNOFF))

# The bench lane runs beside the build, and the top's layout checks, the longest
# step, beside the other checks of the built layouts
ci:
	scripts/ci_step --start
	$(if $(REL_SOURCES_READY),scripts/ci_step release-sources -- $(MAKE) --no-print-directory $(REL_SOURCES_READY))
	$(MAKE) --no-print-directory --output-sync=target -j 3 ci-bench ci-top-layout-checks ci-other-checks
	scripts/ci_step --summary

ci-bench:
	scripts/ci_step signoff-tile -- signoff run signoff/$(REL_TILE_SIGNOFF).toml --only $(CI_CHECKS) --out build/signoff-work/ci-isp_tile
	scripts/ci_step signoff-top -- signoff run signoff/$(REL_TOP_SIGNOFF).toml --only $(CI_TOP_CHECKS) --out build/signoff-work/ci-isp_top
	scripts/ci_step xcheck -- $(MAKE) --no-print-directory xcheck
	scripts/ci_step gate-checks -- $(MAKE) --no-print-directory gate-checks
	scripts/ci_step formal -- $(MAKE) --no-print-directory formal
	scripts/ci_step model-test -- $(MAKE) --no-print-directory model-test

ci-build:
	scripts/ci_step synth-tile -- $(MAKE) --no-print-directory synth-tile
	scripts/ci_step equiv-tile -- $(MAKE) --no-print-directory equiv-tile
	scripts/ci_step layout-tile -- $(MAKE) --no-print-directory layout-tile
	scripts/ci_step synth-top -- $(MAKE) --no-print-directory synth-top
	scripts/ci_step equiv-top -- $(MAKE) --no-print-directory equiv-top
	scripts/ci_step layout-top -- $(MAKE) --no-print-directory layout-top
	scripts/ci_step equiv-final-tile -- $(MAKE) --no-print-directory equiv-final-tile
	scripts/ci_step equiv-final-top -- $(MAKE) --no-print-directory equiv-final-top

ci-top-layout-checks: ci-build
	scripts/ci_step layout-signoff-top -- signoff run signoff/$(REL_TOP_SIGNOFF).toml --only $(CI_LAYOUT_CHECKS) --out build/signoff-work/ci-layout-isp_top

ci-other-checks: ci-build
	scripts/ci_step layout-signoff-tile -- signoff run signoff/$(REL_TILE_SIGNOFF).toml --only $(CI_LAYOUT_CHECKS) --out build/signoff-work/ci-layout-isp_tile
	scripts/ci_step early-tile -- $(MAKE) --no-print-directory early-tile
	scripts/ci_step early-top -- $(MAKE) --no-print-directory early-top
	scripts/ci_step floorplan-check-tile -- $(MAKE) --no-print-directory floorplan-check-tile
	scripts/ci_step floorplan-check-top -- $(MAKE) --no-print-directory floorplan-check-top
	scripts/ci_step slvt -- $(MAKE) --no-print-directory slvt
	scripts/ci_step spare-census -- $(MAKE) --no-print-directory spare-census-tile spare-census-top
	scripts/ci_step power-sources-check -- $(MAKE) --no-print-directory power-sources-check

# SIGN-OFF
# Whole runs, outside CI, then the project's own scripts: equivalence of the routed
# netlists, scan shift, flat timing, four-state reset, SLVT share, floorplan, spare
# census, the tile's power sources against its final layout and the abstracts' pins
# against release 1.1's. The top's check of levels
# reads the tile's run.
# Every part runs, and the target fails at the end if any part failed.
release-layouts: $(REL_LAYOUTS)

signoff: release-layouts $(REL_SOURCES_READY)
	failed=""; \
	for config in $(REL_SIGNOFF); do \
		signoff run signoff/$$config.toml --out build/signoff/$$config $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory equiv-final || failed="$$failed equiv-final"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory gate-checks || failed="$$failed gate-checks"; \
	$(MAKE) --no-print-directory formal || failed="$$failed formal"; \
	$(MAKE) --no-print-directory slvt || failed="$$failed slvt"; \
	$(MAKE) --no-print-directory floorplan-check || failed="$$failed floorplan-check"; \
	$(MAKE) --no-print-directory spare-census || failed="$$failed spare-census"; \
	$(MAKE) --no-print-directory power-sources-check || failed="$$failed power-sources-check"; \
	$(MAKE) --no-print-directory abstract-check || failed="$$failed abstract-check"; \
	$(MAKE) --no-print-directory power-breakdown || failed="$$failed power-breakdown"; \
	$(MAKE) --no-print-directory endpoint-compare || failed="$$failed endpoint-compare"; \
	$(MAKE) --no-print-directory equiv-release-1.6 || failed="$$failed equiv-release-1.6"; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed"; exit 1; fi

# HAND-OFF
# GDS, netlist, SPEF, abstract and timing views of both levels of the release, and the
# constraints by mode, in build/handoff/LEVEL; the reports and the hand-off note
# beside them
HANDOFF_WORK := $(REL_BUILD)/handoff_work
HANDOFF_LEVELS := isp_tile isp_top
# Each hand-off mode with the clock period in ps that its SDC must give. func667 is
# the functional mode of the 1.5 GHz grade, and shift runs at 10 ns in both grades.
# The target stems split MODE_CORNER on '_', so a mode name has none.
HANDOFF_PERIODS := func:625 func667:667 shift:10000
HANDOFF_MODES := $(foreach pair,$(HANDOFF_PERIODS),$(firstword $(subst :, ,$(pair))))
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(level)_$(mode).sdc))
HANDOFF_REPORTS := $(addprefix $(REL_REPORTS)/,$(FLAT_REPORTS))
HANDOFF_NOTE := doc/handoff.rst
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
handoff_pnr = $(if $(filter isp_tile,$(1)),$(REL_TILE_PNR),$(REL_TOP_PNR))

.PHONY: handoff-check

# The hand-off SDC gives the port budgets against the clock at the port, with the mean
# clock arrival that the project's SDC measures written in for each corner. Each
# level, mode and corner is measured in a session of its own on the final layout and
# its SPEF; the target's stem is MODE_CORNER.
handoff_arrival = mkdir -p $(dir $@) && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_ARRIVAL=$@ HANDOFF_PNR_DIR=$(call handoff_pnr,$(1)) \
	HANDOFF_TILE_VIEWS=$(REL_TILE_VIEWS) $(PNR) scripts/handoff_arrival.tcl \
	>$(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }
handoff_arrival_inputs = $(call handoff_pnr,$(1))/6_final.odb constraints/$(1).sdc \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) /opt/signoff/sdc.tcl scripts/handoff_arrival.tcl
handoff_arrivals = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrival_%_$(corner).tsv)
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(subst %,$(mode),$(call handoff_arrivals,$(level)))))

$(HANDOFF_WORK)/isp_tile/arrival_%.tsv: $(call handoff_arrival_inputs,isp_tile)
	$(call handoff_arrival,isp_tile)

$(HANDOFF_WORK)/isp_top/arrival_%.tsv: $(call handoff_arrival_inputs,isp_top) \
		$(foreach corner,$(HANDOFF_CORNERS),$(REL_TILE_VIEWS)/isp_tile_$(corner).lib)
	$(call handoff_arrival,isp_top)

$(HANDOFF_WORK)/isp_tile/isp_tile_%.sdc: $(call handoff_arrivals,isp_tile) constraints/isp_tile_%.sdc constraints/isp_tile.sdc \
		$(REL_TILE_PNR)/6_final.odb scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl isp_tile $* $(REL_TILE_PNR)/6_final.def $@ $(filter %.tsv,$^)

$(HANDOFF_WORK)/isp_top/isp_top_%.sdc: $(call handoff_arrivals,isp_top) constraints/isp_top_%.sdc constraints/isp_top.sdc \
		$(REL_TOP_PNR)/6_final.odb scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl isp_top $* $(REL_TOP_PNR)/6_final.def $@ $(filter %.tsv,$^)

handoff: release-layouts $(FLAT)/inputs/isp_tile.v $(FLAT)/inputs/isp_top.v \
		$(HANDOFF_SDC) $(HANDOFF_REPORTS) $(HANDOFF_NOTE) spare-census
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	for level in $(HANDOFF_LEVELS); do \
		views=$$([[ $$level == isp_tile ]] && echo $(REL_TILE_VIEWS) || echo $(REL_TOP_VIEWS)); \
		cp $$views/$$level.gds $$views/$$level.lef $(HANDOFF)/$$level/; \
		for corner in $(HANDOFF_CORNERS); do cp $$views/$${level}_$$corner.lib $(HANDOFF)/$$level/; done; \
		cp $(FLAT)/inputs/$$level.v $(FLAT)/inputs/$$level.spef $(HANDOFF)/$$level/; \
		for mode in $(HANDOFF_MODES); do cp $(HANDOFF_WORK)/$$level/$${level}_$$mode.sdc $(HANDOFF)/$$level/; done; \
	done
	cp $(HANDOFF_REPORTS) $(REL_REPORTS)/spare_census.txt $(HANDOFF)/
	cp $(HANDOFF_NOTE) $(HANDOFF)/handoff.rst
	echo "release $(RELEASE), commit $$(git rev-parse --short HEAD)" >$(HANDOFF)/release.txt
	cd $(HANDOFF) && find . -type f ! -name sha256sums.txt | LC_ALL=C sort | xargs sha256sum >sha256sums.txt

# Each view read back as the SoC team reads it, one session a level, mode and corner;
# the record goes to HANDOFF/readback/summary.txt
handoff-check:
	HANDOFF_PYTHON=$(HANDOFF_PYTHON) HANDOFF_PERIODS="$(HANDOFF_PERIODS)" scripts/handoff_check $(HANDOFF)

# ECOS IN THE SOURCES
# The commit that folded each ECO into the sources holds the rtl, model and tb folders
# of the release before it with the ECO's patches applied. The locked bench adds its
# pending list, which no patch holds.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch
ECO1_FOLD_COMMIT := d396e3a
ECO2_FOLD_COMMIT := 0a4f484

.PHONY: eco1-fold-check eco2-fold-check

# $(call fold_check,NAME,RELEASE,PATCHES,FOLD_COMMIT)
fold_check = rm -rf build/$(1)-fold && mkdir -p build/$(1)-fold/patched build/$(1)-fold/folded \
	&& git archive $(call release_commit,$(2)) rtl model tb | tar -x -C build/$(1)-fold/patched \
	&& for patch_file in $(3); do patch -p1 -s --no-backup-if-mismatch -d build/$(1)-fold/patched <$$patch_file || exit 1; done \
	&& git archive $(4) rtl model tb | tar -x -C build/$(1)-fold/folded \
	&& if diff -r --exclude=pending build/$(1)-fold/patched build/$(1)-fold/folded; then \
		echo "$(1)-fold-check: rtl, model and tb of commit $$(git rev-parse --short $(4)) equal release $(2)'s with $(1) applied"; \
	else \
		echo "$(1)-fold-check: commit $$(git rev-parse --short $(4)) differs from release $(2)'s sources with $(1) applied"; exit 1; \
	fi

eco1-fold-check:
	$(call fold_check,eco1,1.1,$(ECO1_PATCHES),$(ECO1_FOLD_COMMIT))

eco2-fold-check:
	$(call fold_check,eco2,1.3,$(ECO2_PATCHES),$(ECO2_FOLD_COMMIT))

# EARLIER RELEASES
# A release is rebuilt from its own commit in build/release-NAME: a worktree of the
# commit in src/, whose own Makefile runs its sign-off, hand-off and hand-off check
# there on an empty build folder. Its scripts name the commit, so the checkout must be
# a git worktree, not a bare copy of the files. Each goal's log and exit status go to
# build/release-NAME.
RELEASE_COMMITS := 1.0:d1a4281 1.1:75e8204 1.2:d396e3a 1.3:f350e67 1.4:121ca01 1.5:0470b91 1.6:234eac5
RELEASE_GOALS := signoff handoff handoff-check
release_commit = $(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_COMMITS)))

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6: release-%:
	git worktree remove --force build/release-$*/src 2>/dev/null || true
	rm -rf build/release-$*
	git worktree prune
	mkdir -p build/release-$*
	git worktree add --detach build/release-$*/src $(call release_commit,$*)
	failed=""; \
	for goal in $(RELEASE_GOALS); do \
		start=$$(date +%s); \
		status=0; \
		env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C build/release-$*/src $$goal \
			>build/release-$*/$$goal.log 2>&1 || status=$$?; \
		echo "$$goal $$status $$(( $$(date +%s) - start )) s" | tee -a build/release-$*/verdicts.txt; \
		[[ $$status -eq 0 ]] || failed="$$failed $$goal"; \
	done; \
	grep -h "SIGNOFF" build/release-$*/signoff.log | tee -a build/release-$*/verdicts.txt; \
	if [[ -n $$failed ]]; then echo "release $*: failed:$$failed"; exit 1; fi
