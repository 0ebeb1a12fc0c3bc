# TILE LAYOUT
# Each stage reads the one before and writes build/isp_tile/pnr/N_stage.odb and .def
TILE_PNR := build/isp_tile/pnr
TILE_VIEWS := build/isp_tile/views
TILE_FLOW := flow/isp_tile
TILE_FLOW_COMMON := $(TILE_FLOW)/setup.tcl $(wildcard flow/common/*.tcl) $(PNR_HOOKS)
TILE_VIEW_STAGE := 6_final
TILE_VIEW_CORNERS := SS TT FF
TILE_PICTURE := doc/images/isp_tile_placed.png
TILE_SPARE_PICTURE := doc/images/isp_tile_spares.png
TILE_GDS := $(TILE_VIEWS)/isp_tile.gds
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_VT_FLAVORS := L SL
GDS_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: tile-clock-census layout-tile tile-floorplan tile-pdn tile-place tile-clock tile-route tile-final tile-views tile-gds \
	tile-ir tile-picture tile-power-sources power-sources-check-tile

layout-tile: tile-final tile-views tile-gds
tile-floorplan: $(TILE_PNR)/1_floorplan.odb
tile-pdn: $(TILE_PNR)/2_pdn.odb
tile-place: $(TILE_PNR)/3_place.odb
tile-clock: $(TILE_PNR)/4_clock.odb
tile-route: $(TILE_PNR)/5_route.odb
tile-final: $(TILE_PNR)/6_final.odb
tile-views: $(TILE_VIEWS)/isp_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/isp_tile_$(corner).lib)
tile-gds: $(TILE_GDS)
tile-ir: $(TILE_PNR)/ir/drop.txt
tile-picture: $(TILE_PICTURE) $(TILE_SPARE_PICTURE)

# $(call tile_stage,SCRIPT,LOG,ENVIRONMENT)
tile_stage = mkdir -p $(TILE_PNR) $(TILE_VIEWS) \
	&& $(3) $(PNR) $(TILE_FLOW)/$(1).tcl >$(TILE_PNR)/$(2).log 2>&1 \
	|| { tail -n 30 $(TILE_PNR)/$(2).log; exit 1; }

# STAGES
# The layout starts again on a new netlist, not on a new date of the same one
build/isp_tile/synth/netlist.sha: build/isp_tile/synth/isp_tile.v FORCE
	scripts/stamp $@ $<

$(TILE_PNR)/1_floorplan.odb: build/isp_tile/synth/netlist.sha constraints/isp_tile.sdc \
		$(TILE_FLOW)/floorplan.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,floorplan,1_floorplan)

# The power grid stage also writes a first abstract for the top's floorplan
$(TILE_PNR)/2_pdn.odb: $(TILE_PNR)/1_floorplan.odb $(TILE_FLOW)/pdn.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,pdn,2_pdn)

$(TILE_PNR)/3_place.odb: $(TILE_PNR)/2_pdn.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,place,3_place)

$(TILE_PNR)/4_clock.odb: $(TILE_PNR)/3_place.odb $(TILE_FLOW)/clock.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,clock,4_clock)

$(TILE_PNR)/5_route.odb: $(TILE_PNR)/4_clock.odb $(TILE_FLOW)/route.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,route,5_route)

# The last stage fills the rows and times the extracted layout; its script is the ECO file
$(TILE_PNR)/6_final.odb: $(TILE_PNR)/5_route.odb $(TILE_FLOW)/eco.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,eco,6_final)

# VIEWS
# One session a corner; the slow session also writes the abstract
$(TILE_VIEWS)/isp_tile_%.lib: $(TILE_PNR)/$(TILE_VIEW_STAGE).odb constraints/isp_tile_views.sdc \
		constraints/isp_tile.sdc $(TILE_FLOW)/views.tcl $(TILE_FLOW_COMMON)
	$(call tile_stage,views,views_$*,VIEW_CORNER=$* VIEW_STAGE=$(TILE_VIEW_STAGE))

$(TILE_VIEWS)/isp_tile.lef: $(TILE_VIEWS)/isp_tile_SS.lib ;

# GDS
# The final DEF with the kit's cell layouts, streamed once the final database is written
$(TILE_GDS): $(TILE_PNR)/$(TILE_VIEW_STAGE).odb flow/common/stream_gds.py
	mkdir -p $(TILE_VIEWS)
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(TILE_PNR)/$(TILE_VIEW_STAGE).def --top isp_tile \
		--technology $(TILE_KIT)/KLayout/asap7.lyt --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,$(TILE_VT_FLAVORS),--lef $(TILE_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(foreach flavor,$(TILE_VT_FLAVORS),--gds $(TILE_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
		--out $@ >$(TILE_PNR)/gds.log 2>&1 || { tail -n 30 $(TILE_PNR)/gds.log; exit 1; }

# STATIC DROP
# The router's grid analysis of the final layout, fed at the top's M7 straps in every
# phase of their pitch. It writes the worst phase's feeds as sign-off's power sources
# into the build; make tile-power-sources copies them to flow/isp_tile/power_sources.toml,
# which sign-off reads, and make power-sources-check fails while that file differs
$(TILE_PNR)/ir/drop.txt: $(TILE_PNR)/$(TILE_VIEW_STAGE).odb $(TILE_FLOW)/ir.tcl $(TILE_FLOW_COMMON) constraints/isp_tile.sdc
	IR_STAGE=$(TILE_VIEW_STAGE) ISP_TILE_POWER_SOURCES=$(CURDIR)/$(TILE_PNR)/ir/power_sources.toml \
		$(PNR) $(TILE_FLOW)/ir.tcl >$(TILE_PNR)/ir.log 2>&1 || { tail -n 30 $(TILE_PNR)/ir.log; exit 1; }

$(TILE_PNR)/ir/power_sources.toml $(TILE_PNR)/ir/power.rpt: $(TILE_PNR)/ir/drop.txt ;

# Generated file, committed: sign-off's power sources of the tile, from the final layout
tile-power-sources: $(TILE_PNR)/ir/power_sources.toml
	cp $< $(TILE_FLOW)/power_sources.toml

power-sources-check-tile: $(TILE_PNR)/ir/power_sources.toml scripts/power_sources_check
	scripts/power_sources_check isp_tile $< $(TILE_FLOW)/power_sources.toml tile-power-sources

# PICTURE
# Generated file, committed: the placed tile as the open viewer draws it, cut to 16 colours
$(TILE_PICTURE): $(TILE_PNR)/3_place.odb scripts/layout_picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(TILE_PNR)/3_place.def LAYOUT_PNG=$(TILE_PNR)/picture.png LAYOUT_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		>$(TILE_PNR)/picture.log 2>&1 || { tail -n 30 $(TILE_PNR)/picture.log; exit 1; }
	convert $(TILE_PNR)/picture.png -colors 16 -strip PNG8:$@

# Generated file, committed: the final tile with its spare islands highlighted
$(TILE_SPARE_PICTURE): $(TILE_PNR)/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(TILE_PNR)/6_final.def LAYOUT_PNG=$(TILE_PNR)/picture_spares.png LAYOUT_WIDTH=480 LAYOUT_MARK='spare_*' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		>$(TILE_PNR)/picture_spares.log 2>&1 || { tail -n 30 $(TILE_PNR)/picture_spares.log; exit 1; }
	convert $(TILE_PNR)/picture_spares.png -colors 16 -strip PNG8:$@

# CLOCK CENSUS
# Every clock sink at SS, grouped by its chain of clock cells from the port
tile-clock-census: $(TILE_PNR)/clock_census.tsv

$(TILE_PNR)/clock_census.tsv: $(TILE_PNR)/6_final.odb scripts/clock_census.tcl
	CENSUS_LEVEL=isp_tile CENSUS_OUT=$@ $(PNR) scripts/clock_census.tcl >$(TILE_PNR)/clock_census.log 2>&1 \
		|| { tail -n 30 $(TILE_PNR)/clock_census.log; exit 1; }

