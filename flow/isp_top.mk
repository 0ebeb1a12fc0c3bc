# TOP LAYOUT
# Each stage reads the one before and writes build/isp_top/pnr/N_stage.odb and .def
TOP_PNR := build/isp_top/pnr
TOP_FLOW := flow/isp_top
TOP_FLOW_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/reports.tcl $(wildcard flow/common/*.tcl) $(PNR_HOOKS)
TOP_TILE_VIEWS := build/isp_tile/views/isp_tile.lef build/isp_tile/views/isp_tile_SS.lib build/isp_tile/views/isp_tile_FF.lib
TOP_VIEWS := build/isp_top/views
TOP_VIEW_CORNERS := SS TT FF
TOP_PICTURE := doc/images/isp_top_placed.png
TOP_ROUTED_PICTURE := doc/images/isp_top_routed.png

.PHONY: top-clock-census layout-top top-floorplan top-pdn top-place top-congestion top-clock top-clock-report top-route \
	top-final top-final-clock-report top-ir top-gds top-views top-picture power-sources-check-top

layout-top: top-congestion top-clock-report top-final top-final-clock-report
top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-pdn: $(TOP_PNR)/2_pdn.odb
top-place: $(TOP_PNR)/3_place.odb
top-congestion: $(TOP_PNR)/3_place_spine.rpt
top-clock: $(TOP_PNR)/4_clock.odb
top-clock-report: $(foreach corner,SS FF,$(TOP_PNR)/4_clock_insertion_$(corner).rpt)
top-route: $(TOP_PNR)/5_route.odb
top-final: $(TOP_PNR)/6_final.odb
top-final-clock-report: $(foreach corner,SS FF,$(TOP_PNR)/6_final_insertion_$(corner).rpt)
top-ir: $(TOP_PNR)/ir/drop.txt flow/isp_top/power_sources.toml
top-gds: $(TOP_VIEWS)/isp_top.gds
top-views: $(TOP_VIEWS)/isp_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/isp_top_$(corner).lib)
top-picture: $(TOP_PICTURE) $(TOP_ROUTED_PICTURE)

# $(call top_stage,SCRIPT,LOG,ENVIRONMENT)
top_stage = mkdir -p $(TOP_PNR) \
	&& $(3) $(PNR) $(TOP_FLOW)/$(1).tcl >$(TOP_PNR)/$(2).log 2>&1 \
	|| { tail -n 30 $(TOP_PNR)/$(2).log; exit 1; }

# STAGES
# The layout starts again on a new netlist, not on a new date of the same one
build/isp_top/synth/netlist.sha: build/isp_top/synth/isp_top.v FORCE
	scripts/stamp $@ $<

$(TOP_PNR)/1_floorplan.odb: build/isp_top/synth/netlist.sha constraints/isp_top.sdc $(TOP_TILE_VIEWS) \
		$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,floorplan,1_floorplan)

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,pdn,2_pdn)

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,place,3_place)

# The spine at global route, before the clock tree
$(TOP_PNR)/3_place_spine.rpt: $(TOP_PNR)/3_place.odb $(TOP_FLOW)/congestion.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,congestion,3_place_congestion)

$(TOP_PNR)/4_clock.odb: $(TOP_PNR)/3_place.odb $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clocking.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,clock,4_clock)

$(TOP_PNR)/5_route.odb: $(TOP_PNR)/4_clock.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,route,5_route)

# The last stage repairs on extracted wires and routes the changed nets again; its
# script is the ECO file
$(TOP_PNR)/6_final.odb: $(TOP_PNR)/5_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clocking.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,eco,6_final)

# CLOCK INSERTION
# Port to every flop, the tiles' own flops included, one corner a session; the final
# stage, on extracted wires, fails over a limit
insertion_limits = $(if $(filter 6_final,$(1)),1,0)
$(TOP_PNR)/%_insertion_SS.rpt $(TOP_PNR)/%_insertion_FF.rpt: $(TOP_PNR)/%.odb $(TOP_FLOW)/clock_insertion.tcl $(TOP_FLOW)/clocking.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,clock_insertion,$*_insertion_SS,REPORT_STAGE=$* REPORT_CORNER=SS REPORT_ENFORCE=$(call insertion_limits,$*))
	$(call top_stage,clock_insertion,$*_insertion_FF,REPORT_STAGE=$* REPORT_CORNER=FF REPORT_ENFORCE=$(call insertion_limits,$*))

# IR DROP
# Static drop from bumps on M9 at the typical corner; fails over the top's 2%. The
# tiles draw the power of the tile's own analysis.
$(TOP_PNR)/ir/drop.txt: $(TOP_PNR)/6_final.odb $(TOP_FLOW)/ir.tcl build/isp_tile/pnr/ir/power.rpt $(TOP_FLOW_COMMON) constraints/isp_top.sdc
	$(call top_stage,ir,ir)

# Generated file, committed: the bumps as sign-off's power sources
flow/isp_top/power_sources.toml: $(TOP_PNR)/ir/drop.txt
	cp $(TOP_PNR)/ir/power_sources.toml $@

$(TOP_PNR)/ir/power_sources.toml: $(TOP_PNR)/ir/drop.txt ;

power-sources-check-top: $(TOP_PNR)/ir/power_sources.toml scripts/power_sources_check
	scripts/power_sources_check isp_top $< flow/isp_top/power_sources.toml top-ir


# GDS
# The final DEF with the kit's cells and the tile's GDS; the kit has no SRAM layout
$(TOP_VIEWS)/isp_top.gds: $(TOP_PNR)/6_final.odb $(TOP_FLOW)/gds.py build/isp_tile/views/isp_tile.lef \
		build/isp_tile/views/isp_tile.gds
	mkdir -p $(TOP_VIEWS)
	klayout -zz -rd def_file=$(TOP_PNR)/6_final.def -rd gds_file=$@ \
		-rd tile_lef=build/isp_tile/views/isp_tile.lef -rd tile_gds=build/isp_tile/views/isp_tile.gds \
		-r $(TOP_FLOW)/gds.py >$(TOP_PNR)/gds.log 2>&1 || { tail -n 30 $(TOP_PNR)/gds.log; exit 1; }

# VIEWS
# The block's timing model for each corner and its abstract, for the SoC, from the
# final database on its extracted wires. One session a corner; the slow session also
# writes the abstract.
$(TOP_VIEWS)/isp_top_%.lib: $(TOP_PNR)/6_final.odb constraints/isp_top_views.sdc constraints/isp_top.sdc \
		$(TOP_TILE_VIEWS) build/isp_tile/views/isp_tile_TT.lib $(TOP_FLOW)/views.tcl $(TOP_FLOW_COMMON)
	$(call top_stage,views,views_$*,VIEW_CORNER=$*)

$(TOP_VIEWS)/isp_top.lef: $(TOP_VIEWS)/isp_top_SS.lib ;

# PICTURE
# Generated file, committed: the placed top as the open viewer draws it
$(TOP_PICTURE): $(TOP_PNR)/3_place.odb scripts/isp_top_picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(TOP_PNR)/3_place.def LAYOUT_TILE_LEF=build/isp_tile/views/isp_tile.lef LAYOUT_PNG=$@ \
		LAYOUT_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/isp_top_picture.tcl >$(TOP_PNR)/picture.log 2>&1 \
		|| { tail -n 30 $(TOP_PNR)/picture.log; exit 1; }

# Generated file, committed: the routed top's wires on M5 to M7, cut to 16 colours
$(TOP_ROUTED_PICTURE): $(TOP_PNR)/6_final.odb scripts/isp_top_picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(TOP_PNR)/6_final.def LAYOUT_TILE_LEF=build/isp_tile/views/isp_tile.lef \
		LAYOUT_PNG=$(TOP_PNR)/picture_routed.png LAYOUT_WIDTH=640 LAYOUT_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/isp_top_picture.tcl >$(TOP_PNR)/picture_routed.log 2>&1 \
		|| { tail -n 30 $(TOP_PNR)/picture_routed.log; exit 1; }
	convert $(TOP_PNR)/picture_routed.png -colors 16 -strip PNG8:$@

# CLOCK CENSUS
# Every clock sink at SS, grouped by its chain of clock cells from the port
top-clock-census: $(TOP_PNR)/clock_census.tsv

$(TOP_PNR)/clock_census.tsv: $(TOP_PNR)/6_final.odb scripts/clock_census.tcl
	CENSUS_LEVEL=isp_top CENSUS_OUT=$@ $(PNR) scripts/clock_census.tcl >$(TOP_PNR)/clock_census.log 2>&1 \
		|| { tail -n 30 $(TOP_PNR)/clock_census.log; exit 1; }

