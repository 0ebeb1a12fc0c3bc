# ECO 1: ALU OPERATION 7 BECOMES THE STEP
# Release 1.0's tile database is the start. The patches in eco/eco1 are applied to a
# copy of the RTL, model and testbench, the copy is synthesized with the release's
# script, and the changed register cones are brought into the routed tile by a
# scripted stage. The top's layout is kept and reads the new tile views.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_TILE_SYNTH := $(ECO1)/isp_tile/synth
ECO1_TILE_PNR := $(ECO1)/isp_tile/pnr
ECO1_TILE_VIEWS := $(ECO1)/isp_tile/views
ECO1_TOP_VIEWS := $(ECO1)/isp_top/views
ECO1_START_SUMS := eco/eco1/start.sha256
ECO1_TILE_SOURCES := $(addprefix $(ECO1_SRC)/,$(TILE_SOURCES))
ECO1_TOP_SOURCES := $(addprefix $(ECO1_SRC)/,$(TOP_SOURCES))
ECO1_LIBERTY := $(foreach flavor,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))))

.PHONY: eco1-src eco1-synth eco1-tile eco1-views eco1-gds eco1-top-gds eco1-top-views eco1-lef-check eco1-start-check eco1

eco1: eco1-start-check eco1-tile eco1-views eco1-gds eco1-top-gds eco1-lef-check
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1_TILE_SYNTH)/isp_tile.v
eco1-tile: $(ECO1_TILE_PNR)/6_final.odb
eco1-views: $(ECO1_TILE_VIEWS)/isp_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO1_TILE_VIEWS)/isp_tile_$(corner).lib)
eco1-gds: $(ECO1_TILE_VIEWS)/isp_tile.gds
eco1-top-gds: $(ECO1_TOP_VIEWS)/isp_top.gds
eco1-top-views: $(ECO1_TOP_VIEWS)/isp_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO1_TOP_VIEWS)/isp_top_$(corner).lib)

# PATCHED SOURCES
# A copy of the released rtl, model and tb folders with the patches applied; it is
# made again when a released file or a patch changes
$(ECO1_SRC)/inputs.sha: FORCE
	scripts/stamp $@ $(ECO1_PATCHES) $(sort $(wildcard rtl/*/*.sv model/* tb/*.sv tb/*.svh tb/*.f tb/models/*.sv))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb
	cp -r rtl model tb $(ECO1_SRC)/
	for patch_file in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) <$$patch_file; done
	sed -i 's#^\([a-z]\)#$(ECO1_SRC)/\1#' $(ECO1_SRC)/tb/*.f
	touch $@

# SYNTHESIS
# The release's script on the patched RTL; this netlist is the ECO's reference
$(ECO1_TILE_SYNTH)/inputs.sha: $(ECO1_SRC)/applied FORCE
	scripts/stamp $@ --text "$(SYNTH_VERSION)" tools/synth.tcl /opt/signoff/sdc.tcl \
		constraints/isp_tile.sdc constraints/isp_tile_func.sdc $(ECO1_TILE_SOURCES)

$(ECO1_TILE_SYNTH)/isp_tile.v: $(ECO1_TILE_SYNTH)/inputs.sha
	$(call synthesize,isp_tile,$(ECO1_TILE_SYNTH),-,-,$(ECO1_TILE_SOURCES))

# PATCH
# The changed register cones against release 1.0's final layout, as cells, nets and
# connections for the layout stage
$(ECO1_TILE_PNR)/patch.tcl: $(ECO1_TILE_SYNTH)/isp_tile.v $(TILE_PNR)/6_final.odb scripts/eco_patch.py
	mkdir -p $(ECO1_TILE_PNR)
	python3 scripts/eco_patch.py --def $(TILE_PNR)/6_final.def --netlist $(ECO1_TILE_SYNTH)/isp_tile.v \
		$(addprefix --liberty ,$(ECO1_LIBERTY)) --patch $@ --report $(ECO1_TILE_PNR)/patch.txt \
		>$(ECO1_TILE_PNR)/patch.log 2>&1 || { tail -n 30 $(ECO1_TILE_PNR)/patch.log; exit 1; }

# LAYOUT
# The ECO database takes the release's stage names, so that the views and checks read
# it as they read a release
ECO1_TILE_ENV := ISP_TILE_PNR_DIR=$(CURDIR)/$(ECO1_TILE_PNR) ISP_TILE_VIEWS_DIR=$(CURDIR)/$(ECO1_TILE_VIEWS) \
	ECO_START_DIR=$(CURDIR)/$(TILE_PNR)

$(ECO1_TILE_PNR)/6_final.odb: $(ECO1_TILE_PNR)/patch.tcl $(TILE_PNR)/6_final.odb $(TILE_FLOW)/eco1.tcl $(TILE_FLOW_COMMON)
	mkdir -p $(ECO1_TILE_VIEWS)
	$(ECO1_TILE_ENV) $(PNR) $(TILE_FLOW)/eco1.tcl >$(ECO1_TILE_PNR)/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO1_TILE_PNR)/6_final.log; exit 1; }

# VIEWS
$(ECO1_TILE_VIEWS)/isp_tile_%.lib: $(ECO1_TILE_PNR)/6_final.odb constraints/isp_tile_views.sdc \
		constraints/isp_tile.sdc $(TILE_FLOW)/views.tcl $(TILE_FLOW_COMMON)
	$(ECO1_TILE_ENV) VIEW_CORNER=$* VIEW_STAGE=6_final $(PNR) $(TILE_FLOW)/views.tcl \
		>$(ECO1_TILE_PNR)/views_$*.log 2>&1 || { tail -n 30 $(ECO1_TILE_PNR)/views_$*.log; exit 1; }

$(ECO1_TILE_VIEWS)/isp_tile.lef: $(ECO1_TILE_VIEWS)/isp_tile_SS.lib ;

$(ECO1_TILE_VIEWS)/isp_tile.gds: $(ECO1_TILE_PNR)/6_final.odb flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(ECO1_TILE_PNR)/6_final.def --top isp_tile \
		--technology $(TILE_KIT)/KLayout/asap7.lyt --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,$(TILE_VT_FLAVORS),--lef $(TILE_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(foreach flavor,$(TILE_VT_FLAVORS),--gds $(TILE_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
		--out $@ >$(ECO1_TILE_PNR)/gds.log 2>&1 || { tail -n 30 $(ECO1_TILE_PNR)/gds.log; exit 1; }

# The ECO starts from release 1.0's final DEFs, which make must rebuild byte for byte;
# the top's is also the final layout of release 1.1
eco1-start-check: $(TILE_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	mkdir -p $(ECO1)
	sha256sum --check --strict $(ECO1_START_SUMS) >$(ECO1)/start_check.txt 2>&1 \
		&& echo "eco1: both final DEFs are release 1.0's" | tee -a $(ECO1)/start_check.txt \
		|| { cat $(ECO1)/start_check.txt; echo "eco1: a final DEF differs from release 1.0's"; exit 1; }

# The abstract must be the release's, so that the top's layout stays valid unchanged
eco1-lef-check: $(ECO1_TILE_VIEWS)/isp_tile.lef $(TILE_VIEWS)/isp_tile.lef
	diff <(grep -v generated-by $(TILE_VIEWS)/isp_tile.lef) <(grep -v generated-by $(ECO1_TILE_VIEWS)/isp_tile.lef) \
		>$(ECO1_TILE_PNR)/lef_check.txt && echo "eco1: the tile abstract equals release 1.0's" | tee -a $(ECO1_TILE_PNR)/lef_check.txt \
		|| { echo "eco1: the tile abstract differs from release 1.0's"; head -n 20 $(ECO1_TILE_PNR)/lef_check.txt; exit 1; }

# TOP
# The released top layout with the ECO tile's layout and views
$(ECO1_TOP_VIEWS)/isp_top.gds: $(TOP_PNR)/6_final.odb $(TOP_FLOW)/gds.py $(ECO1_TILE_VIEWS)/isp_tile.lef \
		$(ECO1_TILE_VIEWS)/isp_tile.gds
	mkdir -p $(ECO1_TOP_VIEWS)
	klayout -zz -rd def_file=$(TOP_PNR)/6_final.def -rd gds_file=$@ \
		-rd tile_lef=$(ECO1_TILE_VIEWS)/isp_tile.lef -rd tile_gds=$(ECO1_TILE_VIEWS)/isp_tile.gds \
		-r $(TOP_FLOW)/gds.py >$(ECO1_TOP_VIEWS)/gds.log 2>&1 || { tail -n 30 $(ECO1_TOP_VIEWS)/gds.log; exit 1; }

$(ECO1_TOP_VIEWS)/isp_top_%.lib: $(TOP_PNR)/6_final.odb constraints/isp_top_views.sdc constraints/isp_top.sdc \
		$(ECO1_TILE_VIEWS)/isp_tile_%.lib $(TOP_FLOW)/views.tcl $(TOP_FLOW_COMMON)
	mkdir -p $(ECO1_TOP_VIEWS)
	ISP_TILE_VIEWS_DIR=$(CURDIR)/$(ECO1_TILE_VIEWS) ISP_TOP_VIEWS_DIR=$(CURDIR)/$(ECO1_TOP_VIEWS) VIEW_CORNER=$* \
		$(PNR) $(TOP_FLOW)/views.tcl >$(ECO1_TOP_VIEWS)/views_$*.log 2>&1 \
		|| { tail -n 30 $(ECO1_TOP_VIEWS)/views_$*.log; exit 1; }

$(ECO1_TOP_VIEWS)/isp_top.lef: $(ECO1_TOP_VIEWS)/isp_top_SS.lib ;
