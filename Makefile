# TOOLS
FLOW_HOME ?= /opt/orfs/flow
YOSYS     ?= yosys
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
THREADS   ?= 8

export FLOW_HOME
export TMPDIR := /tmp

# SPEED GRADE
# Without GRADE, release 1.1's 1.0 GHz build, in build/. A grade's settings
# (flow/grades/NAME.mk, with its Tcl settings beside it) give its build
# folder, the core clock's period and the sources it reads; every setting
# that a grade does not name keeps release 1.1's value.
GRADE ?=
ifeq ($(GRADE),)
BUILD      := build
CLK_PERIOD := 1000
RTL_SRC    :=
else
include flow/grades/$(GRADE).mk
endif
export GRADE CLK_PERIOD

# Results whose inputs are unchanged in content are kept after a fresh checkout.
RECORD_INPUTS = python3 scripts/restamp.py record $@ $^
$(shell python3 scripts/restamp.py refresh $(BUILD) >&2)

.PHONY: all ci clean
all: tile-place

include flow/tile.mk
include flow/top.mk
include flow/eco.mk

# CI
ci:
	THREADS=$(THREADS) scripts/ci.sh

clean: tile-clean

# SIGN-OFF
# Every level to GDS, the sign-off command on each, and the own checks, for
# release 1.1 and the 1.1 GHz grade. GRADES=release or GRADES=1g1 runs one.
.PHONY: signoff handoff
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# HAND-OFF VIEWS
# The tile and the shipped top from their routed databases, and the checks of
# the views. Release 1.1 ships the ECO'd top (flow/eco.mk); its abstract is
# checked against the released top's, which the ECO must leave unchanged. A
# grade ships its own top build, whose abstracts keep release 1.1's outlines
# and signal pins.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECKS  := $(HANDOFF)/checks
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
VIEW_RUN         = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
STA             ?= sta
LYT             := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PYTHON_EXE      ?= python3

TILE_DB         := $(TILE_BUILD)/13_final.odb
RELEASED_TOP_DB := $(TOP_BUILD)/15_eco.odb
ifeq ($(GRADE),)
SHIPPED_BUILD   := $(ECO_BUILD)
TOP_DB          := $(ECO_BUILD)/7_final.odb
else
SHIPPED_BUILD   := $(TOP_BUILD)
TOP_DB          := $(TOP_BUILD)/15_eco.odb
endif

TILE_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)_$(corner).lib)
TILE_LATE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)_$(corner)_late.lib)
TOP_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
TILE_VIEWS := $(addprefix $(HANDOFF)/$(TILE),.gds .lef .v .spef _func.sdc _shift.sdc .north.csv .south.csv) \
              $(TILE_LIBS) $(TILE_LATE_LIBS)
TOP_VIEWS  := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .spef _func.sdc _shift.sdc) \
              $(addprefix $(HANDOFF)/$(TOP),.north.csv .south.csv .west.csv .east.csv) $(TOP_LIBS)
VIEW_RUNS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
VIEW_CHECKS := $(addprefix $(HANDOFF_CHECKS)/,liberty_$(TILE).log liberty_$(TOP).log pins_$(TILE).log pins_$(TOP).log \
               $(if $(GRADE),lef_$(TILE).log) lef_$(TOP).log \
               $(VIEW_RUNS:%=views_%.log) $(VIEW_RUNS:%=flat_%.log))

# Both levels' netlists and SPEFs, loaded as one flat design
FLAT_FILES  := $(addprefix $(HANDOFF)/,$(TOP).v $(TOP).spef $(TILE).v $(TILE).spef)
FLAT_DESIGN  = TOP_NETLIST=$(HANDOFF)/$(TOP).v TOP_SPEF=$(HANDOFF)/$(TOP).spef \
               TILE_NETLIST=$(HANDOFF)/$(TILE).v TILE_SPEF=$(HANDOFF)/$(TILE).spef

handoff: $(TILE_VIEWS) $(TOP_VIEWS) $(VIEW_CHECKS)

$(HANDOFF) $(HANDOFF_CHECKS):
	mkdir -p $@

# COPIES
# GDS, routed netlist and SPEF as the flow wrote them.
$(addprefix $(HANDOFF)/$(TILE),.gds .v .spef): $(HANDOFF)/%: $(TILE_BUILD)/% | $(HANDOFF)
	cp $< $@

$(addprefix $(HANDOFF)/$(TOP),.gds .v .spef): $(HANDOFF)/%: $(SHIPPED_BUILD)/% | $(HANDOFF)
	cp $< $@

# ABSTRACTS
$(HANDOFF)/$(TILE).lef: $(TILE_DB) flow/tile/14_abstract.tcl | $(HANDOFF)
	FLOW_DIR=flow INPUT=$< OUTPUT=$@ $(VIEW_RUN) -log $@.log flow/tile/14_abstract.tcl

$(HANDOFF)/$(TOP).lef: $(TOP_DB) flow/tile/14_abstract.tcl | $(HANDOFF)
	FLOW_DIR=flow INPUT=$< OUTPUT=$@ $(VIEW_RUN) -log $@.log flow/tile/14_abstract.tcl

# The released top's abstract, written the same way, for the check below.
$(HANDOFF_CHECKS)/$(TOP)_released.lef: $(RELEASED_TOP_DB) flow/tile/14_abstract.tcl | $(HANDOFF_CHECKS)
	FLOW_DIR=flow INPUT=$< OUTPUT=$@ $(VIEW_RUN) -log $@.log flow/tile/14_abstract.tcl

# LIBERTY
# One session for each corner. The tile's view has its check arcs timed
# again with the derates. The top's view is written from the flat design,
# so that its arcs and clock tree paths reach the tiles' own flops.
$(TILE_LIBS): $(HANDOFF)/$(TILE)_%.lib: \
    $(TILE_DB) $(TILE_BUILD)/$(TILE).spef $(TILE_SDC) flow/handoff/liberty.tcl flow/common/asap7.tcl | $(HANDOFF)
	FLOW_DIR=flow DESIGN=$(TILE) CORNER=$* INPUT=$< SPEF=$(TILE_BUILD)/$(TILE).spef SDC=$(TILE_SDC) OUTPUT=$@ \
	  $(VIEW_RUN) -log $@.log flow/handoff/liberty.tcl

# Each tile view has a late twin for setup (liberty_late.tcl), in a session
# of its own.
$(TILE_LATE_LIBS): $(HANDOFF)/$(TILE)_%_late.lib: $(HANDOFF)/$(TILE)_%.lib \
    $(TILE_DB) $(TILE_BUILD)/$(TILE).spef $(TILE_SDC) flow/handoff/liberty_late.tcl flow/common/asap7.tcl | $(HANDOFF)
	FLOW_DIR=flow DESIGN=$(TILE) CORNER=$* INPUT=$(TILE_DB) SPEF=$(TILE_BUILD)/$(TILE).spef SDC=$(TILE_SDC) EARLY=$< OUTPUT=$@ \
	  $(VIEW_RUN) -log $@.log flow/handoff/liberty_late.tcl

$(TOP_LIBS): $(HANDOFF)/$(TOP)_%.lib: $(FLAT_FILES) $(TOP_SDC) flow/handoff/liberty_flat.tcl \
    scripts/checks/flat_design.tcl flow/common/asap7.tcl | $(HANDOFF)
	DESIGN=$(TOP) CORNER=$* $(FLAT_DESIGN) SDC=$(TOP_SDC) OUTPUT=$@ \
	  $(STA) -no_init -no_splash -exit flow/handoff/liberty_flat.tcl > $@.log 2>&1 || { rm -f $@; tail -n 25 $@.log; exit 1; }

# CONSTRAINTS
# Each mode's constraints as read on the routed database, written out plain.
$(HANDOFF)/$(TILE)_func.sdc: $(TILE_SDC)
$(HANDOFF)/$(TILE)_shift.sdc: constraints/$(TILE)_shift.sdc
$(HANDOFF)/$(TILE)_func.sdc $(HANDOFF)/$(TILE)_shift.sdc: $(TILE_DB) $(TILE_BUILD)/$(TILE).spef flow/handoff/sdc.tcl | $(HANDOFF)
	FLOW_DIR=flow INPUT=$(TILE_DB) SPEF=$(TILE_BUILD)/$(TILE).spef SDC=$(filter constraints/%,$^) OUTPUT=$@ \
	  $(VIEW_RUN) -log $@.log flow/handoff/sdc.tcl

$(HANDOFF)/$(TOP)_func.sdc: $(TOP_SDC)
$(HANDOFF)/$(TOP)_shift.sdc: constraints/$(TOP)_shift.sdc
$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc: $(TOP_DB) $(SHIPPED_BUILD)/$(TOP).spef $(HANDOFF)/$(TILE)_SS.lib flow/handoff/sdc.tcl | $(HANDOFF)
	FLOW_DIR=flow INPUT=$(TOP_DB) SPEF=$(SHIPPED_BUILD)/$(TOP).spef TILE_LIB=$(HANDOFF)/$(TILE)_SS.lib \
	  SDC=$(filter constraints/%,$^) OUTPUT=$@ $(VIEW_RUN) -log $@.log flow/handoff/sdc.tcl

# PIN ORDERS
$(addprefix $(HANDOFF)/$(TILE),.north.csv .south.csv) &: $(TILE_DB) flow/handoff/pin_order.tcl | $(HANDOFF)
	INPUT=$< EDGES="north south" SAMPLE_BUS=smp_out OUTPUT_PREFIX=$(HANDOFF)/$(TILE) \
	  $(VIEW_RUN) -log $(HANDOFF)/$(TILE).pins.log flow/handoff/pin_order.tcl

$(addprefix $(HANDOFF)/$(TOP),.north.csv .south.csv .west.csv .east.csv) &: $(TOP_DB) flow/handoff/pin_order.tcl | $(HANDOFF)
	INPUT=$< EDGES="north south west east" SAMPLE_BUS=smp_data OUTPUT_PREFIX=$(HANDOFF)/$(TOP) \
	  $(VIEW_RUN) -log $(HANDOFF)/$(TOP).pins.log flow/handoff/pin_order.tcl

# CHECKS
# Each writes its log under a temporary name and keeps it only on a pass.
CHECK_RESULT = > $@.part 2>&1 && mv $@.part $@ || { tail -n 25 $@.part; exit 1; }

$(HANDOFF_CHECKS)/liberty_$(TILE).log: $(TILE_LIBS) $(TILE_LATE_LIBS) \
    $(HANDOFF)/$(TILE).v flow/handoff/check_liberty.tcl | $(HANDOFF_CHECKS)
	DESIGN=$(TILE) NETLIST=$(HANDOFF)/$(TILE).v VIEWS="$(TILE_LIBS) $(TILE_LATE_LIBS)" \
	  PAIRS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TILE)_$(corner).lib $(HANDOFF)/$(TILE)_$(corner)_late.lib)" \
	  $(STA) -no_init -no_splash -exit flow/handoff/check_liberty.tcl $(CHECK_RESULT)

# The top's clock tree paths against the flat insertion of the same corner,
# from the clock insertion check, which also writes the figures without the
# port's driver. The distance covers the rounding of both files.
INSERTION_FIGURES  := $(HANDOFF_CORNERS:%=$(HANDOFF_CHECKS)/insertion_%.txt)
INSERTION_DISTANCE := 0.1

$(INSERTION_FIGURES): $(HANDOFF_CHECKS)/insertion_%.txt: $(FLAT_FILES) $(TOP_SDC) \
    scripts/checks/clock_insertion.tcl scripts/checks/flat_design.tcl | $(HANDOFF_CHECKS)
	CORNER=$* $(FLAT_DESIGN) SDC=$(TOP_SDC) FIGURES=$@ $(STA) -no_init -no_splash -exit scripts/checks/clock_insertion.tcl \
	  > $(@:.txt=.log) 2>&1 || { rm -f $@; tail -n 25 $(@:.txt=.log); exit 1; }

$(HANDOFF_CHECKS)/liberty_$(TOP).log: $(TOP_LIBS) $(INSERTION_FIGURES) \
    $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TILE)_SS.lib flow/handoff/check_liberty.tcl | $(HANDOFF_CHECKS)
	DESIGN=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v TILE_LIB=$(HANDOFF)/$(TILE)_SS.lib \
	  INSERTION_FIGURES="$(INSERTION_FIGURES)" INSERTION_DISTANCE=$(INSERTION_DISTANCE) \
	  VIEWS="$(TOP_LIBS)" $(STA) -no_init -no_splash -exit flow/handoff/check_liberty.tcl $(CHECK_RESULT)

# The ECO keeps the top's outline, pins and power layers, so its abstract
# must equal the released top's byte for byte.
ifeq ($(GRADE),)
$(HANDOFF_CHECKS)/lef_$(TOP).log: $(HANDOFF)/$(TOP).lef $(HANDOFF_CHECKS)/$(TOP)_released.lef \
    flow/handoff/check_same_lef.sh | $(HANDOFF_CHECKS)
	flow/handoff/check_same_lef.sh $(HANDOFF)/$(TOP).lef $(HANDOFF_CHECKS)/$(TOP)_released.lef $(CHECK_RESULT)
else

# A grade's abstracts against release 1.1's, from the 1.0 GHz hand-off: the
# same outline and signal pins, so that either grade fits one floorplan. The
# supply pins and obstructions may follow the grade's grid.
RELEASE_TILE_LEF ?= build/handoff/$(TILE).lef
RELEASE_TOP_LEF  ?= build/handoff/$(TOP).lef

$(HANDOFF_CHECKS)/lef_$(TILE).log: $(HANDOFF)/$(TILE).lef $(RELEASE_TILE_LEF) flow/handoff/check_lef_pins.py | $(HANDOFF_CHECKS)
	$(PYTHON_EXE) flow/handoff/check_lef_pins.py $(HANDOFF)/$(TILE).lef $(RELEASE_TILE_LEF) $(CHECK_RESULT)

$(HANDOFF_CHECKS)/lef_$(TOP).log: $(HANDOFF)/$(TOP).lef $(RELEASE_TOP_LEF) flow/handoff/check_lef_pins.py | $(HANDOFF_CHECKS)
	$(PYTHON_EXE) flow/handoff/check_lef_pins.py $(HANDOFF)/$(TOP).lef $(RELEASE_TOP_LEF) $(CHECK_RESULT)
endif

$(HANDOFF_CHECKS)/pins_%.log: $(HANDOFF)/%.lef $(HANDOFF)/%.gds flow/handoff/check_pins.py | $(HANDOFF_CHECKS)
	$(PYTHON_EXE) flow/handoff/check_pins.py $(HANDOFF)/$*.lef $(HANDOFF)/$*.gds $(LYT) $(CHECK_RESULT)

# The top timed on the tiles' views against flat timing of both levels, in
# each mode with its written constraints. The views pick the paths; setup is
# timed on the late views (read_liberty -max) and hold on the views (-min).
# The distances are flat minus views, worst at SS:
# - Setup optimism: the late view's clock-to-output arcs end at the tile's
#   pin, where flat timing runs a net that crosses the edge as one network
#   from the driver inside the tile; the views time the top's part from the
#   pin with the arc's output slew. On the 1.1 GHz grade's scan_out (a BUFx2
#   inside the tile, 20.6 fF, 140 ps of slew) the top's first wire read
#   6.3 ps longer flat and the path 7.6 ps; release 1.1's worst was 7.0 ps
#   on sym_out (late_views_1); 10 ps.
# - Hold optimism: a view carries one capacitance a pin, where the early
#   analysis takes the low end of each range (0.6 ps on win_in); 3 ps.
# - Pessimism: the ideal clock edge makes hold out of a tile up to 4.5 ps
#   pessimistic; 5 ps for either check.
SETUP_OPTIMISM  := 10
SETUP_PESSIMISM := 5
HOLD_OPTIMISM   := 3
HOLD_PESSIMISM  := 5
DISTANCES = SETUP_OPTIMISM=$(SETUP_OPTIMISM) SETUP_PESSIMISM=$(SETUP_PESSIMISM) \
            HOLD_OPTIMISM=$(HOLD_OPTIMISM) HOLD_PESSIMISM=$(HOLD_PESSIMISM)

# A top's flow reads one view a corner, which times setup too (make
# top-view-check). Its setup optimism adds the spread of the view's early
# clock-to-output arcs below the late ones, up to 11.5 ps in release 1.1's
# tile (the view's log), and 4.5 ps short of the root buffer's delay at the
# top's 22 ps edge; late-derated, 16.8 ps, and 2 ps for the pins; 19 ps.
SINGLE_VIEW_DISTANCES = SETUP_OPTIMISM=19 SETUP_PESSIMISM=$(SETUP_PESSIMISM) \
            HOLD_OPTIMISM=$(HOLD_OPTIMISM) HOLD_PESSIMISM=$(HOLD_PESSIMISM)

define view_checks
$(HANDOFF_CHECKS)/views_$(1)_%.log: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(HANDOFF)/$(TOP)_$(1).sdc \
    $(HANDOFF)/$(TILE)_%.lib $(HANDOFF)/$(TILE)_%_late.lib flow/handoff/view_timing.tcl | $(HANDOFF_CHECKS)
	MODEL=views CORNER=$$* TOP_NETLIST=$(HANDOFF)/$(TOP).v TOP_SPEF=$(HANDOFF)/$(TOP).spef SDC=$(HANDOFF)/$(TOP)_$(1).sdc \
	  TILE_LIB=$(HANDOFF)/$(TILE)_$$*.lib TILE_LIB_LATE=$(HANDOFF)/$(TILE)_$$*_late.lib FIGURES=$$(@:.log=.txt) \
	  $(STA) -no_init -no_splash -exit flow/handoff/view_timing.tcl $$(CHECK_RESULT)

$(HANDOFF_CHECKS)/flat_$(1)_%.log: $(HANDOFF_CHECKS)/views_$(1)_%.log $(FLAT_FILES) scripts/checks/flat_design.tcl
	MODEL=flat CORNER=$$* $(FLAT_DESIGN) SDC=$(HANDOFF)/$(TOP)_$(1).sdc \
	  VIEW_FIGURES=$$(<:.log=.txt) FIGURES=$$(@:.log=.txt) $(DISTANCES) \
	  $(STA) -no_init -no_splash -exit flow/handoff/view_timing.tcl $$(CHECK_RESULT)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call view_checks,$(mode))))
