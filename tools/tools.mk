# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version)
# gatesyn writes the same netlist at any thread count, so a shared machine may
# run it on fewer (make SYNTH_THREADS=4)
SYNTH_THREADS ?= 8
export SYNTH_THREADS

# $(call synthesize,TOP,OUT_DIR,TILE_VIEWS,NUM_TILES,SOURCES); TILE_VIEWS and
# NUM_TILES are - where not given
synthesize = mkdir -p $(2) && gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) $(5) >$(2)/synth.log 2>&1 \
	|| { tail -n 30 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr --version)
PNR_THREADS := 8
PNR := $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit

# Project scripts that read a finished layout and write netlists
PNR_SCRIPT_THREADS := 4
PNR_SCRIPT := $(PNR_EXE) -threads $(PNR_SCRIPT_THREADS) -no_init -no_splash -exit

# Procedures that hold laypnr's own options, sourced by the flow's common procedures
PNR_HOOKS := tools/layout_hooks.tcl
export LAYOUT_TOOL_HOOKS := $(CURDIR)/$(PNR_HOOKS)

# SIMULATION
SIM_VERSION := $(shell poppy --version)
SIM_THREADS := 4

# $(call simulate,FILE_LIST,TOP,PLUSARGS,SEED,SOURCES); SOURCES may hold -I DIR
simulate = poppy sim --threads $(SIM_THREADS) $(5) -f $(1) --top $(2) --seed $(4) $(3)

# $(call simulate_activity,FILE_LIST,TOP,PLUSARGS,SEED,SOURCES,SAIF,SCOPE,MODULE,START): a
# SAIF of the instance SCOPE (dotted path), with every variable of MODULE's instances
# starting at START (0 or 1, default 1) where the simulator would start it unknown
simulate_activity = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(5) -f $(1) --top $(2) --seed $(4) \
	--two-state=$(or $(9),1) --two-state-module $(8) --activity $(6) --activity-scope '$(7)' $(3)

# LINT
# $(call lint,TOP,SOURCES,OUT_DIR); the kit's cells that the RTL places are
# declared as empty modules
lint = mkdir -p $(3) \
	&& printf 'module ICGx2_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);\nendmodule\n' >$(3)/kit_cells.v \
	&& gatesyn lint --rules chip --top $(1) --empty-blackboxes \
		--ours $(3)/kit_cells.v --ours $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(2)

# EQUIVALENCE
# $(call equivalence,TOP,NETLIST,OUT_DIR,STAGES,SOURCES,REMOVED_PORTS,DROPPED_BOX_PINS);
# tools/equiv runs the checker on EQUIV_THREADS threads, with the outputs in REMOVED_PORTS and the
# black-box pins in DROPPED_BOX_PINS (BOX/PIN) left out
EQUIV_VERSION := $(shell eqcheck --version)
EQUIV_THREADS ?= 8
export EQUIV_THREADS
equivalence = mkdir -p $(3) && tools/equiv $(addprefix --remove-port ,$(6)) $(addprefix --drop-box-pin ,$(7)) $(1) $(2) $(3) $(4) $(5) >$(3)/equiv.log 2>&1 \
	|| { tail -n 30 $(3)/equiv.log; exit 1; }

# $(call equivalence_release,TOP,NETLIST,OUT_DIR,LIST,OLD_TREE,NUM_TILES,OLD_SOURCES): the
# netlist's registers against an earlier release's RTL in OLD_TREE, paired one to one by
# name, with the registers and pins that LIST names left out or renamed; tools/equiv_release
# writes OUT_DIR/summary.tsv with each proof's exit status and time
equivalence_release = mkdir -p $(3) && tools/equiv_release $(1) $(2) $(3) $(4) $(5) $(6) $(7) >$(3)/equiv.log 2>&1 \
	|| { tail -n 30 $(3)/equiv.log; exit 1; }
