# ECO 2: RELEASE 1.3, METAL ONLY
# Release 1.2's final databases are the start. The patches in eco/eco2 are applied to a
# copy of the RTL, model and testbench, and the copy is synthesized as the reference of
# the proofs. Each level's scripted stage wires spare cells into the routed database and
# routes the touched nets incrementally; no cell is added, moved, removed or resized.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch
ECO2_TILE_SYNTH := $(ECO2)/isp_tile/synth
ECO2_TILE_PNR := $(ECO2)/isp_tile/pnr
ECO2_TILE_VIEWS := $(ECO2)/isp_tile/views
ECO2_TOP_SYNTH := $(ECO2)/isp_top/synth
ECO2_TOP_PNR := $(ECO2)/isp_top/pnr
ECO2_TOP_VIEWS := $(ECO2)/isp_top/views
ECO2_START_SUMS := eco/eco2/start.sha256
ECO2_MASKS := eco/eco2/masks.txt
ECO2_SPARES := eco/eco2/spares_used.txt
ECO2_TILE_SOURCES := $(addprefix $(ECO2_SRC)/,$(TILE_SOURCES))
ECO2_TOP_SOURCES := $(addprefix $(ECO2_SRC)/,$(TOP_SOURCES))
ECO2_SYNTH_TILE_VIEW_FILES := $(ECO2_TILE_VIEWS)/isp_tile_SS.lib $(ECO2_TILE_VIEWS)/isp_tile.lef

.PHONY: eco2 eco2-src eco2-synth eco2-tile eco2-tile-views eco2-tile-gds eco2-top eco2-top-gds eco2-top-views \
	eco2-start-check eco2-gds-compare

eco2: eco2-start-check eco2-tile eco2-tile-views eco2-tile-gds eco2-top eco2-top-gds
eco2-src: $(ECO2_SRC)/applied
eco2-synth: $(ECO2_TILE_SYNTH)/isp_tile.v $(ECO2_TOP_SYNTH)/isp_top.v
eco2-tile: $(ECO2_TILE_PNR)/6_final.odb
eco2-tile-views: $(ECO2_TILE_VIEWS)/isp_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(ECO2_TILE_VIEWS)/isp_tile_$(corner).lib)
eco2-tile-gds: $(ECO2_TILE_VIEWS)/isp_tile.gds
eco2-top: $(ECO2_TOP_PNR)/6_final.odb
eco2-top-gds: $(ECO2_TOP_VIEWS)/isp_top.gds
eco2-top-views: $(ECO2_TOP_VIEWS)/isp_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO2_TOP_VIEWS)/isp_top_$(corner).lib)

# PATCHED SOURCES
# A copy of the rtl, model and tb folders with the patches applied; it is made again
# when a source or a patch changes
$(ECO2_SRC)/inputs.sha: FORCE
	scripts/stamp $@ $(ECO2_PATCHES) $(sort $(wildcard rtl/*/*.sv model/* tb/*.sv tb/*.svh tb/*.f tb/models/*.sv))

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb
	cp -r rtl model tb $(ECO2_SRC)/
	for patch_file in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) <$$patch_file; done
	sed -i 's#^\([a-z]\)#$(ECO2_SRC)/\1#' $(ECO2_SRC)/tb/*.f
	touch $@

# SYNTHESIS
# The patched RTL with the synthesis script of the release; these netlists are the
# reference of the equivalence proofs, not the layout's netlists
$(ECO2_TILE_SYNTH)/inputs.sha: $(ECO2_SRC)/applied FORCE
	scripts/stamp $@ --text "$(SYNTH_VERSION)" tools/synth.tcl /opt/signoff/sdc.tcl \
		constraints/isp_tile.sdc constraints/isp_tile_func.sdc $(ECO2_TILE_SOURCES)

$(ECO2_TILE_SYNTH)/isp_tile.v: $(ECO2_TILE_SYNTH)/inputs.sha
	$(call synthesize,isp_tile,$(ECO2_TILE_SYNTH),-,-,$(ECO2_TILE_SOURCES))

$(ECO2_TOP_SYNTH)/inputs.sha: $(ECO2_SRC)/applied $(ECO2_SYNTH_TILE_VIEW_FILES) FORCE
	scripts/stamp $@ --text "$(SYNTH_VERSION) NUM_TILES=$(NUM_TILES)" tools/synth.tcl /opt/signoff/sdc.tcl \
		constraints/isp_top.sdc constraints/isp_top_func.sdc $(ECO2_SYNTH_TILE_VIEW_FILES) $(ECO2_TOP_SOURCES)

$(ECO2_TOP_SYNTH)/isp_top.v: $(ECO2_TOP_SYNTH)/inputs.sha
	$(call synthesize,isp_top,$(ECO2_TOP_SYNTH),$(ECO2_TILE_VIEWS),$(or $(NUM_TILES),-),$(ECO2_TOP_SOURCES))

# START
# The ECO starts from release 1.2's final DEFs, which make must rebuild byte for byte
eco2_start_check = mkdir -p $(ECO2) && grep " build/$(1)/" $(ECO2_START_SUMS) | sha256sum --check --strict \
	>$(ECO2)/start_check_$(1).txt 2>&1 && echo "eco2: $(1)'s final DEF is release 1.2's" | tee -a $(ECO2)/start_check_$(1).txt \
	|| { cat $(ECO2)/start_check_$(1).txt; echo "eco2: $(1)'s final DEF differs from release 1.2's"; exit 1; }

eco2-start-check: $(TILE_PNR)/6_final.odb $(TOP_PNR)/6_final.odb
	$(call eco2_start_check,isp_tile)
	$(call eco2_start_check,isp_top)

# TILE
ECO2_TILE_ENV := ISP_TILE_PNR_DIR=$(CURDIR)/$(ECO2_TILE_PNR) ISP_TILE_VIEWS_DIR=$(CURDIR)/$(ECO2_TILE_VIEWS) \
	ECO_START_DIR=$(CURDIR)/$(TILE_PNR)

$(ECO2_TILE_PNR)/6_final.odb: $(TILE_PNR)/6_final.odb $(TILE_FLOW)/eco2.tcl flow/metal_eco.tcl $(TILE_FLOW_COMMON)
	$(call eco2_start_check,isp_tile)
	mkdir -p $(ECO2_TILE_PNR) $(ECO2_TILE_VIEWS)
	$(ECO2_TILE_ENV) $(PNR) $(TILE_FLOW)/eco2.tcl >$(ECO2_TILE_PNR)/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO2_TILE_PNR)/6_final.log; exit 1; }

$(ECO2_TILE_VIEWS)/isp_tile_%.lib: $(ECO2_TILE_PNR)/6_final.odb constraints/isp_tile_views.sdc \
		constraints/isp_tile.sdc $(TILE_FLOW)/views.tcl $(TILE_FLOW_COMMON)
	$(ECO2_TILE_ENV) VIEW_CORNER=$* VIEW_STAGE=6_final $(PNR) $(TILE_FLOW)/views.tcl \
		>$(ECO2_TILE_PNR)/views_$*.log 2>&1 || { tail -n 30 $(ECO2_TILE_PNR)/views_$*.log; exit 1; }

$(ECO2_TILE_VIEWS)/isp_tile.lef: $(ECO2_TILE_VIEWS)/isp_tile_SS.lib ;

$(ECO2_TILE_VIEWS)/isp_tile.gds: $(ECO2_TILE_PNR)/6_final.odb flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(ECO2_TILE_PNR)/6_final.def --top isp_tile \
		--technology $(TILE_KIT)/KLayout/asap7.lyt --lef $(TILE_KIT)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,$(TILE_VT_FLAVORS),--lef $(TILE_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(foreach flavor,$(TILE_VT_FLAVORS),--gds $(TILE_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
		--out $@ >$(ECO2_TILE_PNR)/gds.log 2>&1 || { tail -n 30 $(ECO2_TILE_PNR)/gds.log; exit 1; }

# TOP
# The top's stage reads the patched tile's views
ECO2_TOP_ENV := ISP_TOP_PNR_DIR=$(CURDIR)/$(ECO2_TOP_PNR) ISP_TILE_VIEWS_DIR=$(CURDIR)/$(ECO2_TILE_VIEWS) \
	ISP_TOP_VIEWS_DIR=$(CURDIR)/$(ECO2_TOP_VIEWS) ECO_START_DIR=$(CURDIR)/$(TOP_PNR)

$(ECO2_TOP_PNR)/6_final.odb: $(TOP_PNR)/6_final.odb $(ECO2_TILE_VIEWS)/isp_tile.lef \
		$(foreach corner,SS FF,$(ECO2_TILE_VIEWS)/isp_tile_$(corner).lib) $(TOP_FLOW)/eco2.tcl flow/metal_eco.tcl $(TOP_FLOW_COMMON)
	$(call eco2_start_check,isp_top)
	mkdir -p $(ECO2_TOP_PNR) $(ECO2_TOP_VIEWS)
	$(ECO2_TOP_ENV) $(PNR) $(TOP_FLOW)/eco2.tcl >$(ECO2_TOP_PNR)/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO2_TOP_PNR)/6_final.log; exit 1; }

$(ECO2_TOP_VIEWS)/isp_top.gds: $(ECO2_TOP_PNR)/6_final.odb $(TOP_FLOW)/gds.py $(ECO2_TILE_VIEWS)/isp_tile.lef \
		$(ECO2_TILE_VIEWS)/isp_tile.gds
	mkdir -p $(ECO2_TOP_VIEWS)
	klayout -zz -rd def_file=$(ECO2_TOP_PNR)/6_final.def -rd gds_file=$@ \
		-rd tile_lef=$(ECO2_TILE_VIEWS)/isp_tile.lef -rd tile_gds=$(ECO2_TILE_VIEWS)/isp_tile.gds \
		-r $(TOP_FLOW)/gds.py >$(ECO2_TOP_PNR)/gds.log 2>&1 || { tail -n 30 $(ECO2_TOP_PNR)/gds.log; exit 1; }

$(ECO2_TOP_VIEWS)/isp_top_%.lib: $(ECO2_TOP_PNR)/6_final.odb constraints/isp_top_views.sdc constraints/isp_top.sdc \
		$(foreach corner,$(TILE_VIEW_CORNERS),$(ECO2_TILE_VIEWS)/isp_tile_$(corner).lib) $(TOP_FLOW)/views.tcl $(TOP_FLOW_COMMON)
	$(ECO2_TOP_ENV) VIEW_CORNER=$* $(PNR) $(TOP_FLOW)/views.tcl \
		>$(ECO2_TOP_PNR)/views_$*.log 2>&1 || { tail -n 30 $(ECO2_TOP_PNR)/views_$*.log; exit 1; }

$(ECO2_TOP_VIEWS)/isp_top.lef: $(ECO2_TOP_VIEWS)/isp_top_SS.lib ;

# MASKS
# Each level's GDS against release 1.2's, layer by layer; a layer outside the patch
# plan's changed masks fails. Generated file, committed: both reports, which the
# hand-off gives as the masks to make again.
ECO2_MASK_REPORT := runs/reports/gds_masks.txt
eco2_masks = $(wordlist 2,100,$(shell grep '^$(1) ' $(ECO2_MASKS)))

eco2-gds-compare: $(ECO2_MASK_REPORT)

$(ECO2_MASK_REPORT): $(TILE_VIEWS)/isp_tile.gds $(ECO2_TILE_VIEWS)/isp_tile.gds $(TOP_VIEWS)/isp_top.gds \
		$(ECO2_TOP_VIEWS)/isp_top.gds $(ECO2_MASKS) scripts/gds_layer_compare.py
	mkdir -p $(ECO2) runs/reports
	failed=""; \
	for level in isp_tile isp_top; do \
		views=$$([[ $$level == isp_tile ]] && echo $(TILE_VIEWS) || echo $(TOP_VIEWS)); \
		eco_views=$$([[ $$level == isp_tile ]] && echo $(ECO2_TILE_VIEWS) || echo $(ECO2_TOP_VIEWS)); \
		masks=$$([[ $$level == isp_tile ]] && echo "$(call eco2_masks,isp_tile)" || echo "$(call eco2_masks,isp_top)"); \
		[[ -n $$masks ]] || { echo "eco2-gds-compare: no masks for $$level in $(ECO2_MASKS)"; failed="$$failed $$level"; continue; }; \
		$(GDS_PYTHON) scripts/gds_layer_compare.py --reference $$views/$$level.gds --candidate $$eco_views/$$level.gds \
			--top $$level --changed $$masks --report $(ECO2)/gds_compare_$$level.txt >$(ECO2)/gds_compare_$$level.log 2>&1 \
			|| failed="$$failed $$level"; \
		grep -h "^masks that differ\|^verdict" $(ECO2)/gds_compare_$$level.txt | sed "s/^/$$level: /"; \
	done; \
	[[ -z $$failed ]] || { echo "eco2-gds-compare: failed:$$failed"; exit 1; }
	{ echo "generated by scripts/gds_layer_compare.py through make eco2-gds-compare$(if $(RUN), in run $(RUN)), commit $$(git rev-parse --short HEAD)"; \
		for level in isp_tile isp_top; do echo; echo "== $$level"; sed -n '/^layer  /,/^masks that differ/p;/^verdict/p' $(ECO2)/gds_compare_$$level.txt; done; } >$@

# The compare must fail on a copy of the release 1.3 tile with one cell moved by a site
.PHONY: eco2-gds-compare-fault
eco2-gds-compare-fault: $(TILE_VIEWS)/isp_tile.gds $(ECO2_TILE_VIEWS)/isp_tile.gds $(ECO2_MASKS) \
		scripts/gds_layer_compare.py scripts/gds_plant_fault.py
	mkdir -p $(ECO2)/fault
	$(GDS_PYTHON) scripts/gds_plant_fault.py --input $(ECO2_TILE_VIEWS)/isp_tile.gds --output $(ECO2)/fault/isp_tile.gds \
		--cell isp_tile --move 'BUFx2_ASAP7_75t_L'
	if $(GDS_PYTHON) scripts/gds_layer_compare.py --reference $(TILE_VIEWS)/isp_tile.gds --candidate $(ECO2)/fault/isp_tile.gds \
		--top isp_tile --changed $(call eco2_masks,isp_tile) --report $(ECO2)/fault/gds_compare.txt >$(ECO2)/fault/gds_compare.log 2>&1; then \
		echo "eco2-gds-compare-fault: the compare passed a GDS with a moved cell"; exit 1; \
	else \
		status=$$?; grep "^verdict" $(ECO2)/fault/gds_compare.txt; \
		[[ $$status -eq 1 ]] || { echo "eco2-gds-compare-fault: the compare stopped with status $$status"; exit 1; }; \
		echo "eco2-gds-compare-fault: the moved cell fails the compare, as it must"; \
	fi

# PICTURE
# Generated file, committed: the patched tile with island 06's spares and the nets that
# the patch touched highlighted
ECO2_PICTURE := doc/images/isp_tile_eco2.png
ECO2_TILE_NETS := _00313_ _00314_ _00315_ _00316_ _08197_ eco2_mode_address eco2_mode_reserved eco2_upper_address_n

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2_TILE_PNR)/6_final.odb scripts/layout_picture.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$(ECO2_TILE_PNR)/6_final.def LAYOUT_PNG=$(ECO2_TILE_PNR)/picture.png LAYOUT_WIDTH=480 \
		LAYOUT_MARK='spare_06_*' LAYOUT_MARK_NETS="$(ECO2_TILE_NETS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl >$(ECO2_TILE_PNR)/picture.log 2>&1 \
		|| { tail -n 30 $(ECO2_TILE_PNR)/picture.log; exit 1; }
	convert $(ECO2_TILE_PNR)/picture.png -colors 16 -strip PNG8:$@
