# TOP
TOP       := txmap
TOP_BUILD := $(BUILD)/top
TOP_LOGS  := $(TOP_BUILD)/logs
TOP_RTL_FILES := rtl/txmap_pkg.sv rtl/txmap_sync.sv rtl/txmap_clkgate.sv rtl/txmap_ahb.sv \
                 rtl/txmap_regs.sv rtl/txmap_load.sv rtl/txmap_window.sv rtl/txmap_outreg.sv \
                 rtl/txmap.sv
# A grade may read a patched copy of the sources (RTL_SRC, see eco.mk).
TOP_RTL   := $(addprefix $(RTL_SRC),$(TOP_RTL_FILES))
TOP_SDC   := constraints/txmap.sdc
TOP_FLOW  := flow/common/asap7.tcl flow/top/config.tcl $(TOP_GRADE)

# The tile's views come from its routed database and extraction. An earlier
# checkpoint serves with TILE_VIEW_SPEF empty, on estimated parasitics.
TILE_VIEW_DB   ?= $(BUILD)/tile/13_final.odb
TILE_VIEW_SPEF ?= $(BUILD)/tile/txmap_tile.spef
TILE_LEF     := $(TOP_BUILD)/txmap_tile.lef
TILE_LIB_SS  := $(TOP_BUILD)/txmap_tile_SS.lib
TILE_LIB_TT  := $(TOP_BUILD)/txmap_tile_TT.lib
TILE_LIB_FF  := $(TOP_BUILD)/txmap_tile_FF.lib

TOP_ENV = DESIGN=$(TOP) FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports \
          TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SS) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) TILE_LIB_TT=$(TILE_LIB_TT)
TOP_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: top-abstract top-synth top-scan top-floorplan top-pins top-pdn top-place
.PHONY: top-stitch top-cts top-balance top-repair top-grt top-route top-final top-eco top-gds
.PHONY: top-early top-clean

top-abstract:  $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)
top-synth:     $(TOP_BUILD)/2_synth.v
top-scan:      $(TOP_BUILD)/3_scan.odb
top-floorplan: $(TOP_BUILD)/4_floorplan.odb
top-pins:      $(TOP_BUILD)/5_pins.odb
top-pdn:       $(TOP_BUILD)/6_pdn.odb
top-place:     $(TOP_BUILD)/7_place.odb
top-stitch:    $(TOP_BUILD)/8_stitch.odb
top-cts:       $(TOP_BUILD)/9_cts.odb
top-balance:   $(TOP_BUILD)/10_balance.odb
top-repair:    $(TOP_BUILD)/11_repair.odb
top-grt:       $(TOP_BUILD)/12_grt.odb
top-route:     $(TOP_BUILD)/13_route.odb
top-final:     $(TOP_BUILD)/14_final.odb
top-eco:       $(TOP_BUILD)/15_eco.odb
top-gds:       $(TOP_BUILD)/$(TOP).gds

$(TOP_LOGS):
	mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports

# TILE VIEWS
# One session per corner; sign-off also reads the typical view. The LEF
# comes from the slow session.
# The source of the views is recorded by content, so that a change of
# TILE_VIEW_DB or TILE_VIEW_SPEF alone rebuilds them.
.PHONY: FORCE
FORCE:

$(TOP_BUILD)/tile_view.src: FORCE | $(TOP_LOGS)
	@echo "$(TILE_VIEW_DB) $(TILE_VIEW_SPEF)" | cmp -s - $@ || echo "$(TILE_VIEW_DB) $(TILE_VIEW_SPEF)" > $@

# write_timing_model's arcs alone, which release 1.1 reads, make hold across
# a tile's edge optimistic against flat timing (11.6 ps at SS, handoff_3):
# the check arcs miss the tile's derates and the clock-to-output arcs are
# the late ones. A grade may name the hand-off writer (flow/handoff/liberty.tcl)
# in TILE_VIEW_WRITER, which then writes each Liberty view again with its
# check arcs timed with the derates and its clock-to-output arcs from the
# early analysis. It needs the tile's extraction.
TILE_VIEW_WRITER ?=
TILE_VIEW_INPUTS := $(if $(TILE_VIEW_WRITER),$(TILE_VIEW_WRITER) $(TILE_SDC))
write_tile_view   = $(if $(TILE_VIEW_WRITER),FLOW_DIR=flow DESIGN=$(TILE) CORNER=$(1) INPUT=$(TILE_VIEW_DB) SPEF=$(TILE_VIEW_SPEF) \
                    SDC=$(TILE_SDC) OUTPUT=$(TOP_BUILD)/txmap_tile_$(1).lib \
                    $(TOP_OPENROAD) -log $(TOP_LOGS)/1_liberty_$(1).log $(TILE_VIEW_WRITER))

$(TILE_LIB_SS) $(TILE_LEF) &: $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(TOP_BUILD)/tile_view.src flow/top/1_abstract.tcl $(TILE_VIEW_INPUTS) $(TOP_FLOW) | $(TOP_LOGS)
	$(TOP_ENV) CORNER=SS INPUT=$< OUTPUT=$(TILE_LIB_SS) LEF=$(TILE_LEF) SPEF=$(TILE_VIEW_SPEF) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/1_abstract_SS.log flow/top/1_abstract.tcl
	$(call write_tile_view,SS)
	python3 scripts/restamp.py record $(TILE_LIB_SS) $^
	python3 scripts/restamp.py record $(TILE_LEF) $^

$(TOP_BUILD)/txmap_tile_%.lib: $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(TOP_BUILD)/tile_view.src flow/top/1_abstract.tcl $(TILE_VIEW_INPUTS) $(TOP_FLOW) | $(TOP_LOGS)
	$(TOP_ENV) CORNER=$* INPUT=$< OUTPUT=$@ SPEF=$(TILE_VIEW_SPEF) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/1_abstract_$*.log flow/top/1_abstract.tcl
	$(call write_tile_view,$*)
	$(RECORD_INPUTS)

# SYNTHESIS
$(TOP_BUILD)/2_synth.v: $(TOP_RTL) $(TILE_LIB_SS) flow/top/2_synth.tcl flow/tile/clkgate_map.v \
                        flow/common/asap7.tcl | $(TOP_LOGS)
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" NETLIST=$@ \
	  $(YOSYS) -q -l $(TOP_LOGS)/2_synth.log -c flow/top/2_synth.tcl
	$(RECORD_INPUTS)

# PHYSICAL STAGES
# Each stage reads the checkpoint before it and writes its own; a fourth
# argument is a command run after it.
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) flow/top/$(1).tcl $(TOP_FLOW) $(3) | $(TOP_LOGS)
	$(TOP_ENV) INPUT=$(2) OUTPUT=$$@ SDC=$(TOP_SDC) IMAGE=$(TOP_BUILD)/reports/$(1).png \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -log $(TOP_LOGS)/$(1).log flow/top/$(1).tcl
	$$(RECORD_INPUTS)
	$(4)
endef

$(eval $(call top_stage,3_scan,$(TOP_BUILD)/2_synth.v,$(TILE_LEF) $(TILE_LIB_SS)))
$(eval $(call top_stage,4_floorplan,$(TOP_BUILD)/3_scan.odb))
$(eval $(call top_stage,5_pins,$(TOP_BUILD)/4_floorplan.odb))
$(eval $(call top_stage,6_pdn,$(TOP_BUILD)/5_pins.odb))
$(eval $(call top_stage,7_place,$(TOP_BUILD)/6_pdn.odb,$(TOP_SDC) $(TILE_LIB_SS)))
$(eval $(call top_stage,8_stitch,$(TOP_BUILD)/7_place.odb))
$(eval $(call top_stage,9_cts,$(TOP_BUILD)/8_stitch.odb,$(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/common.tcl))
$(eval $(call top_stage,10_balance,$(TOP_BUILD)/9_cts.odb,$(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/common.tcl))
$(eval $(call top_stage,11_repair,$(TOP_BUILD)/10_balance.odb,$(TOP_SDC) $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/common.tcl))
$(eval $(call top_stage,12_grt,$(TOP_BUILD)/11_repair.odb,$(TOP_SDC) flow/top/common.tcl))
$(eval $(call top_stage,13_route,$(TOP_BUILD)/12_grt.odb))
$(eval $(call top_stage,14_final,$(TOP_BUILD)/13_route.odb,$(TOP_SDC) flow/top/common.tcl,cp $(TOP_BUILD)/$(TOP).spef $(TOP_BUILD)/14_final.spef))

# ECO
# Port buffers, slew and hold repair on the routed top, timed on the final
# stage's extraction, which the ECO's own outputs replace.
$(TOP_BUILD)/14_final.spef: $(TOP_BUILD)/14_final.odb

$(TOP_BUILD)/15_eco.odb: $(TOP_BUILD)/14_final.odb $(TOP_BUILD)/14_final.spef flow/top/15_eco.tcl $(TOP_FLOW) \
                         $(TOP_SDC) flow/top/common.tcl $(TILE_LIB_TT) | $(TOP_LOGS)
	$(TOP_ENV) INPUT=$< SPEF=$(TOP_BUILD)/14_final.spef OUTPUT=$@ SDC=$(TOP_SDC) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/15_eco.log flow/top/15_eco.tcl
	$(RECORD_INPUTS)

# The DEF, netlist and SPEF come out of the ECO with its database.
$(TOP_BUILD)/$(TOP).def $(TOP_BUILD)/$(TOP).v $(TOP_BUILD)/$(TOP).spef: $(TOP_BUILD)/15_eco.odb

# GDS
# The tile's own GDS is merged once it exists; until then its cell stays an
# abstract and drc and lvs cannot pass.
PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_GDS ?= $(wildcard $(BUILD)/tile/txmap_tile.gds)

$(TOP_BUILD)/$(TOP).gds: $(TOP_BUILD)/$(TOP).def flow/common/stream.py $(TILE_GDS) $(TILE_LEF)
	klayout -b -r flow/common/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd tech_lef=$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  -rd lefs="$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_LEF)" -rd def=$< -rd top=$(TOP) -rd out=$@ \
	  -rd gds="$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_GDS)" \
	  $(if $(TILE_GDS),,-rd abstract=txmap_tile) > $(TOP_LOGS)/gds.log 2>&1
	$(RECORD_INPUTS)

# A stage alone, from the checkpoint already built before it
redo-top-%:
	rm -f $(wildcard $(TOP_BUILD)/[0-9]_$*.odb)
	$(MAKE) top-$*

# VIEW CHECK
# The routed top timed on the tile views that its flow read, against flat
# timing of both levels, in func at each corner, as the hand-off views are
# checked and with their distances (Makefile). The top's netlist and SPEF lie
# beside TOP_VIEW_CHECK_DB, the tile's beside TILE_VIEW_DB, and the
# constraints are written from the routed top.
TOP_VIEW_CHECK_DB      ?= $(TOP_BUILD)/15_eco.odb
TOP_VIEW_CHECK_VIEWS   ?= $(TOP_BUILD)
TOP_VIEW_CHECK_CORNERS ?= SS TT FF
TOP_VIEW_CHECK_DIR     ?= $(TOP_BUILD)/view_checks
TOP_VIEW_CHECK_SDC     := $(TOP_VIEW_CHECK_DIR)/$(TOP)_func.sdc
TOP_VIEW_CHECK_TOP      = TOP_NETLIST=$(dir $(TOP_VIEW_CHECK_DB))$(TOP).v TOP_SPEF=$(dir $(TOP_VIEW_CHECK_DB))$(TOP).spef

.PHONY: top-view-check
top-view-check: $(foreach corner,$(TOP_VIEW_CHECK_CORNERS),$(addprefix $(TOP_VIEW_CHECK_DIR)/,views_func_$(corner).log flat_func_$(corner).log))

$(TOP_VIEW_CHECK_DIR):
	mkdir -p $@

$(TOP_VIEW_CHECK_SDC): $(TOP_VIEW_CHECK_DB) $(TOP_SDC) $(TOP_VIEW_CHECK_VIEWS)/txmap_tile_SS.lib flow/handoff/sdc.tcl | $(TOP_VIEW_CHECK_DIR)
	FLOW_DIR=flow INPUT=$< SPEF=$(dir $<)$(TOP).spef TILE_LIB=$(TOP_VIEW_CHECK_VIEWS)/txmap_tile_SS.lib SDC=$(TOP_SDC) \
	  OUTPUT=$@ $(TOP_OPENROAD) -log $@.log flow/handoff/sdc.tcl

$(TOP_VIEW_CHECK_DIR)/views_func_%.log: $(TOP_VIEW_CHECK_SDC) $(TOP_VIEW_CHECK_VIEWS)/txmap_tile_%.lib flow/handoff/view_timing.tcl
	MODEL=views CORNER=$* $(TOP_VIEW_CHECK_TOP) SDC=$(TOP_VIEW_CHECK_SDC) TILE_LIB=$(TOP_VIEW_CHECK_VIEWS)/txmap_tile_$*.lib \
	  FIGURES=$(@:.log=.txt) $(STA) -no_init -no_splash -exit flow/handoff/view_timing.tcl $(CHECK_RESULT)

$(TOP_VIEW_CHECK_DIR)/flat_func_%.log: $(TOP_VIEW_CHECK_DIR)/views_func_%.log $(TILE_VIEW_SPEF) scripts/checks/flat_design.tcl
	MODEL=flat CORNER=$* $(TOP_VIEW_CHECK_TOP) TILE_NETLIST=$(dir $(TILE_VIEW_DB))$(TILE).v TILE_SPEF=$(TILE_VIEW_SPEF) \
	  SDC=$(TOP_VIEW_CHECK_SDC) VIEW_FIGURES=$(<:.log=.txt) FIGURES=$(@:.log=.txt) $(SINGLE_VIEW_DISTANCES) \
	  $(STA) -no_init -no_splash -exit flow/handoff/view_timing.tcl $(CHECK_RESULT)

# EARLY SIGN-OFF
# Constraints and taps of the placed top, with ideal clocks.
top-early: $(TOP_BUILD)/7_place.odb
	$(SIGNOFF) run signoff/txmap.toml --early $< --out $(TOP_BUILD)/so_early -j $(THREADS)

top-clean:
	rm -rf $(TOP_BUILD)
