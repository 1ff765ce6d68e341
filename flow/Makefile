# ============================================================================
# Makefile
# Physical flow of the partition and the top
# ============================================================================

ROOT    ?= ..
THREADS ?= 4

.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: all grade partition top top-synth handoff handoff-partition handoff-top ci check clean clean-partition \
        clean-top FORCE

all: partition top

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM       := RM_IHPSG13_2P_256x32_c2_bm_bist

TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF   := $(SRAM_VIEWS)/lef/$(SRAM).lef
CELLS_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW  := $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
CELLS_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST  := $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Sign-off reads the platform's copies of the kit's cell views, so the flow
# reads them too. The SRAM views come from the kit.
VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELLS_SLOW) $(SRAM_SLOW)

OPENROAD := openroad -exit -no_init -threads $(THREADS)
PYROAD   := openroad -python -exit -threads $(THREADS)
STAMP    := python3 $(ROOT)/flow/py/stamp.py

# Root-relative names for the tools, which all run from the project's root.
rel = $(patsubst $(ROOT)/%,%,$(1))

# A stage's recipe line: run from the root, log, and show the log's tail on
# failure.
define run
cd $(ROOT) && $(1) > $(call rel,$(2)) 2>&1 || (tail -40 $(call rel,$(2)); exit 1)
endef

FORCE:

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

GRADE := $(ROOT)/build/grade/grade.tcl
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

grade: $(GRADE)

$(ROOT)/build/grade/grade.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/scripts/grade.py $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT)/sg13g2_sram/lib/$(SRAM)_$(corner).lib)

$(GRADE): $(ROOT)/build/grade/grade.stamp
	cd $(ROOT) && python3 scripts/grade.py --out build/grade

# ----------------------------------------------------------------------------
# Client partition
# ----------------------------------------------------------------------------

P := $(ROOT)/build/client_partition

PARTITION_RTL    ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/partition/*.sv))
PARTITION_SDC    := $(ROOT)/constraints/client_partition_func.sdc
PARTITION_CHAINS := clk_core:0,1,2,3
PARTITION_LAYERS := Metal2-Metal5
PARTITION_PATHS  := {SRAM read} {*sram*/B_DOUT*} {NCO} {u_nco.*/D}

# The smallest accepted loop width (20 bits) and the frequency word (32 bits).
TMR_MIN_BITS := 52

# The SRAM pin channels and the north band west of the column are closed to
# global placement, so the cells take 69% of the free area that is left. The
# density leaves a little room above that for repair and the tree.
PLACE_DENSITY := 0.72

partition: $(P)/place_timing.rpt $(P)/check_floorplan.rpt $(P)/constraints.rpt $(P)/final.odb $(P)/final.gds \
           $(P)/layout.png $(P)/client_partition.lef $(P)/client_partition_antenna.lef \
           $(P)/client_partition_slow.lib $(P)/client_partition_typ.lib $(P)/client_partition_fast.lib

# Synthesis
$(P)/synth.stamp: FORCE
	@mkdir -p $(P)
	@$(STAMP) $@ $(ROOT)/flow/tcl/synth.tcl $(ROOT)/flow/py/count_tmr.py $(PARTITION_RTL) $(CELLS_SLOW) $(SRAM_SLOW) \
	    --value "top client_partition" --value "tmr $(TMR_MIN_BITS)" --value "keep registers, single mapping"

$(P)/synth.v: $(P)/synth.stamp
	$(call run,env DESIGN=client_partition OUT=$(call rel,$(P)) LIB_SLOW=$(CELLS_SLOW) LIB_MACROS=$(SRAM_SLOW) \
	    KEEP_REGISTERS=1 SINGLE_MAPPING=1 BLACKBOXES= RTL="$(call rel,$(PARTITION_RTL))" PERIOD_PS=7470 yosys -c flow/tcl/synth.tcl,$(P)/synth.log)
	cd $(ROOT) && python3 flow/py/count_tmr.py $(call rel,$@) --min-bits $(TMR_MIN_BITS) --report $(call rel,$(P))/tmr.rpt

# The flow's copy of the technology LEF, with the cumulative antenna ratios
# 5% below the kit's limit of 200, for both levels
TECH_FLOW_LEF := $(ROOT)/build/tech/sg13g2_tech_antenna.lef
ANTENNA_MARGIN := 5

$(ROOT)/build/tech/tech.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/tech_antenna.py $(TECH_LEF) --value "margin $(ANTENNA_MARGIN)"

$(TECH_FLOW_LEF): $(ROOT)/build/tech/tech.stamp
	cd $(ROOT) && python3 flow/py/tech_antenna.py --lef $(TECH_LEF) --margin $(ANTENNA_MARGIN) --out $(call rel,$@)

# The flow's copy of the SRAM's LEF, in which each input's gate area is
# reduced by the SRAM's own wire behind the pin, measured on the SRAM's
# layout. The antenna check and repair of the partition then count that
# wire, which the kit's LEF gives for one layer only.
SRAM_GDS      := $(SRAM_VIEWS)/gds/$(SRAM).gds
SRAM_FLOW_LEF := $(P)/sram_antenna.lef

$(P)/sram_antenna.stamp: FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/sram_antenna.py $(SRAM_GDS) $(SRAM_LEF) $(TECH_LEF)

$(SRAM_FLOW_LEF): $(P)/sram_antenna.stamp
	$(call run,klayout -b -r flow/py/sram_antenna.py -rd gds=$(SRAM_GDS) -rd lef=$(SRAM_LEF) -rd tech=$(TECH_LEF) \
	    -rd cell=$(SRAM) -rd out=$(call rel,$(P))/sram_antenna.json -rd lef_out=$(call rel,$@),$(P)/sram_antenna.log)
	@tail -1 $(P)/sram_antenna.log

# Scan replacement
$(P)/scan.stamp: $(P)/synth.v $(TECH_FLOW_LEF) $(SRAM_FLOW_LEF) FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/scan_replace.py $(P)/synth.v $(VIEWS) $(TECH_FLOW_LEF) $(SRAM_FLOW_LEF)

$(P)/scan.odb: $(P)/scan.stamp
	$(call run,env LEFS="$(call rel,$(TECH_FLOW_LEF)) $(CELL_LEF) $(call rel,$(SRAM_FLOW_LEF))" LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" \
	    NETLIST=$(call rel,$(P))/synth.v DESIGN=client_partition OUT=$(call rel,$@) \
	    $(PYROAD) flow/py/scan_replace.py,$(P)/scan.log)

# Floorplan
$(P)/floorplan.stamp: $(P)/scan.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/floorplan_partition.py $(P)/scan.odb

$(P)/floorplan.odb: $(P)/floorplan.stamp
	$(call run,env IN=$(call rel,$(P))/scan.odb OUT=$(call rel,$@) \
	    SUMMARY=$(call rel,$(P))/floorplan.json $(PYROAD) flow/py/floorplan_partition.py,$(P)/floorplan.log)

# Power grid
$(P)/pdn.stamp: $(P)/floorplan.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/pdn_partition.tcl $(ROOT)/flow/tcl/open.tcl $(P)/floorplan.odb

$(P)/pdn.odb: $(P)/pdn.stamp
	$(call run,env LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" IN=$(call rel,$(P))/floorplan.odb OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/pdn_partition.tcl,$(P)/pdn.log)

# Timing sessions of the partition
PARTITION_TIMING = LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" SDC=$(call rel,$(PARTITION_SDC)) \
    ROUTING_LAYERS=$(PARTITION_LAYERS) DESIGN=client_partition
TIMING_INPUTS := $(ROOT)/flow/tcl/open.tcl $(ROOT)/flow/tcl/timing_setup.tcl $(ROOT)/constraints/long_life.sdc $(GRADE)

# Global placement
$(P)/global_place.stamp: $(P)/pdn.odb $(GRADE) FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/global_place.tcl $(TIMING_INPUTS) $(PARTITION_SDC) $(P)/pdn.odb \
	    --value "density $(PLACE_DENSITY)"

$(P)/global_place.odb: $(P)/global_place.stamp
	$(call run,env $(PARTITION_TIMING) SCAN_FREE=1 PLACE_DENSITY=$(PLACE_DENSITY) IN=$(call rel,$(P))/pdn.odb \
	    OUT=$(call rel,$@) $(OPENROAD) flow/tcl/global_place.tcl,$(P)/global_place.log)

# Copies of the triplicated state moved apart
$(P)/spread.stamp: $(P)/global_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/spread_copies.py $(P)/global_place.odb

$(P)/spread.odb: $(P)/spread.stamp
	$(call run,env IN=$(call rel,$(P))/global_place.odb OUT=$(call rel,$@) $(PYROAD) flow/py/spread_copies.py,$(P)/spread.log)

# SRAM pin registers and ties under their pins
$(P)/pin_cells.stamp: $(P)/spread.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/place_pin_cells.py $(P)/spread.odb

$(P)/pin_cells.odb: $(P)/pin_cells.stamp
	$(call run,env IN=$(call rel,$(P))/spread.odb OUT=$(call rel,$@) \
	    $(PYROAD) flow/py/place_pin_cells.py,$(P)/pin_cells.log)

# Scan stitching, once the pin registers stand in their channels, so that
# the chains enter and leave each channel from the east band and no chain
# net joins two bands or channels west of the column
$(P)/stitch.stamp: $(P)/pin_cells.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/scan_stitch.py $(P)/pin_cells.odb --value "chains $(PARTITION_CHAINS)"

$(P)/stitch.odb: $(P)/stitch.stamp
	$(call run,env IN=$(call rel,$(P))/pin_cells.odb OUT=$(call rel,$@) REPORT=$(call rel,$(P))/scan_chains.json \
	    CHAINS="$(PARTITION_CHAINS)" $(PYROAD) flow/py/scan_stitch.py,$(P)/stitch.log)

# Nets around the SRAM column, before repair and again after the tree for the
# nets that its repair adds
$(P)/detour_place.stamp: $(P)/stitch.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/column_detours.py $(P)/stitch.odb

$(P)/detour_place.odb: $(P)/detour_place.stamp
	$(call run,env IN=$(call rel,$(P))/stitch.odb OUT=$(call rel,$@) \
	    $(PYROAD) flow/py/column_detours.py,$(P)/detour_place.log)

$(P)/detour_route.stamp: $(P)/cts.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/column_detours.py $(P)/cts.odb

$(P)/detour_route.odb: $(P)/detour_route.stamp
	$(call run,env IN=$(call rel,$(P))/cts.odb OUT=$(call rel,$@) \
	    $(PYROAD) flow/py/column_detours.py,$(P)/detour_route.log)

# Repair and detailed placement
$(P)/detail_place.stamp: $(P)/detour_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/detail_place.tcl $(TIMING_INPUTS) $(PARTITION_SDC) $(P)/detour_place.odb

$(P)/detail_place.odb: $(P)/detail_place.stamp
	$(call run,env $(PARTITION_TIMING) SCAN_FREE=1 IN=$(call rel,$(P))/detour_place.odb OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/detail_place.tcl,$(P)/detail_place.log)

# Clock trunk and taps
$(P)/trunk.stamp: $(P)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/clock_trunk.py $(P)/detail_place.odb

$(P)/trunk.odb: $(P)/trunk.stamp
	$(call run,env IN=$(call rel,$(P))/detail_place.odb OUT=$(call rel,$@) REPORT=$(call rel,$(P))/trunk.json \
	    $(PYROAD) flow/py/clock_trunk.py,$(P)/trunk.log)

# Timing sessions of the later stages, with the fast corner loaded too
PARTITION_CORNERS = $(PARTITION_TIMING) FAST_LIBS="$(CELLS_FAST) $(SRAM_FAST)"
CORNER_INPUTS := $(TIMING_INPUTS) $(ROOT)/flow/tcl/open_corners.tcl $(ROOT)/flow/tcl/stage_report.tcl

# Leaves, propagated clocks and repair
$(P)/cts.stamp: $(P)/trunk.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/cts_partition.tcl $(CORNER_INPUTS) $(PARTITION_SDC) $(P)/trunk.odb

$(P)/cts.odb: $(P)/cts.stamp
	$(call run,env $(PARTITION_CORNERS) SCAN_FREE=1 IN=$(call rel,$(P))/trunk.odb OUT=$(call rel,$@) \
	    REPORT=$(call rel,$(P))/cts.rpt $(OPENROAD) flow/tcl/cts_partition.tcl,$(P)/cts.log)
	@cat $(P)/cts.rpt | head -20

# Repair of the nets that the detours changed. Buffers of the repair that
# make a net cross the column are then moved east of it.
$(P)/repair.stamp: $(P)/detour_route.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/repair_detours.tcl $(ROOT)/flow/py/column_detours.py $(CORNER_INPUTS) \
	    $(PARTITION_SDC) $(P)/detour_route.odb

$(P)/repair.odb: $(P)/repair.stamp
	$(call run,env $(PARTITION_CORNERS) SCAN_FREE=1 IN=$(call rel,$(P))/detour_route.odb OUT=$(call rel,$@) \
	    REPORT=$(call rel,$(P))/repair.rpt $(OPENROAD) flow/tcl/repair_detours.tcl,$(P)/repair.log)
	$(call run,env IN=$(call rel,$@) OUT=$(call rel,$@) SETTLE=1 $(PYROAD) flow/py/column_detours.py,$(P)/repair_settle.log)
	@head -20 $(P)/repair.rpt

# Global route and antennas. Every net of a channel's pin registers leaves
# it through its east mouth, so the horizontal layers keep small reserves.
# The extracted hold at the fast corner reads a few tens of picoseconds worse
# than the routed estimates, so hold is repaired with a larger margin than
# the default.
PARTITION_ADJUSTMENTS := Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.05
PARTITION_ROUTE = ROUTING_LAYERS=$(PARTITION_LAYERS) CLOCK_LAYERS=Metal4-Metal5 LAYER_ADJUSTMENTS="$(PARTITION_ADJUSTMENTS)"
PARTITION_HOLD_MARGIN := 0.08

$(P)/global_route.stamp: $(P)/repair.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/global_route.tcl $(ROOT)/flow/tcl/column_settle.tcl $(CORNER_INPUTS) \
	    $(PARTITION_SDC) $(P)/repair.odb \
	    --value "layers $(PARTITION_LAYERS) clock Metal4-Metal5 adjustments $(PARTITION_ADJUSTMENTS)" \
	    --value "hold margin $(PARTITION_HOLD_MARGIN)"

$(P)/global_route.odb: $(P)/global_route.stamp
	$(call run,env $(PARTITION_CORNERS) $(PARTITION_ROUTE) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) ROUTED_REPAIR=1 SCAN_FREE=1 \
	    IN=$(call rel,$(P))/repair.odb OUT=$(call rel,$@) \
	    REPORT=$(call rel,$(P))/global_route.rpt GUIDES=$(call rel,$(P))/route.guide \
	    CONGESTION=$(call rel,$(P))/congestion.rpt $(OPENROAD) flow/tcl/global_route.tcl,$(P)/global_route.log)
	@head -20 $(P)/global_route.rpt

# Detailed route and antennas, on eight threads
OPENROAD_ROUTE := openroad -exit -no_init -threads 8

$(P)/detail_route.stamp: $(P)/global_route.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/detail_route.tcl $(ROOT)/flow/tcl/trunk_hold.tcl $(ROOT)/flow/tcl/open.tcl \
	    $(P)/global_route.odb $(P)/route.guide \
	    --value "layers $(PARTITION_LAYERS) clock Metal4-Metal5"

# The trunk is routed alone in a session of its own, and the signal nets
# then route around it in a second session.
$(P)/detail_route.odb: $(P)/detail_route.stamp
	$(call run,env LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" $(PARTITION_ROUTE) PHASE=trunk \
	    IN=$(call rel,$(P))/global_route.odb OUT=$(call rel,$(P))/detail_route_trunk.odb GUIDES=$(call rel,$(P))/route.guide \
	    DRC=$(call rel,$(P))/route_drc_trunk.rpt \
	    $(OPENROAD_ROUTE) flow/tcl/detail_route.tcl,$(P)/detail_route_trunk.log)
	$(call run,env LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" $(PARTITION_ROUTE) PHASE=route \
	    IN=$(call rel,$(P))/detail_route_trunk.odb OUT=$(call rel,$@) GUIDES=$(call rel,$(P))/route.guide \
	    DRC=$(call rel,$(P))/route_drc.rpt ANTENNA=$(call rel,$(P))/antenna.rpt \
	    $(OPENROAD_ROUTE) flow/tcl/detail_route.tcl,$(P)/detail_route.log)

# Timing repair on the routed database from extracted parasitics, with the
# changed nets routed again, on eight threads. Each later round extracts the
# routes of the round before and mends what they moved. A round whose input
# already meets timing passes it on unchanged.
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
PARTITION_ECO_HOLD_MARGIN  := 0.03
PARTITION_ECO_SETUP_MARGIN := 0.15
ECO_INPUTS := $(ROOT)/flow/tcl/route_eco.tcl $(ROOT)/flow/tcl/trunk_hold.tcl $(ROOT)/flow/tcl/extract.tcl $(ROOT)/flow/tcl/corner_spef.tcl \
    $(CORNER_INPUTS) $(PARTITION_SDC) $(RCX_RULES) $(ROOT)/flow/tcl/column_settle.tcl

# A round from the database $(1) to route_eco_$(2).odb
define route_eco
$(call run,env LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" RCX_RULES=$(RCX_RULES) IN=$(call rel,$(P))/$(1).odb \
    SPEF=$(call rel,$(P))/route_eco_$(2).spef $(OPENROAD) flow/tcl/extract.tcl,$(P)/route_eco_$(2)_extract.log)
$(call run,env $(PARTITION_CORNERS) $(PARTITION_ROUTE) SCAN_FREE=1 \
    SETUP_MARGIN=$(PARTITION_ECO_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_ECO_HOLD_MARGIN) \
    IN=$(call rel,$(P))/$(1).odb OUT=$(call rel,$(P))/route_eco_$(2).odb \
    SPEF=$(call rel,$(P))/route_eco_$(2).spef REPORT=$(call rel,$(P))/route_eco_$(2).rpt \
    CONGESTION=$(call rel,$(P))/route_eco_$(2)_congestion.rpt DRC=$(call rel,$(P))/route_eco_$(2)_drc.rpt \
    ANTENNA=$(call rel,$(P))/route_eco_$(2)_antenna.rpt $(OPENROAD_ROUTE) flow/tcl/route_eco.tcl,$(P)/route_eco_$(2).log)
@grep "route_eco:" $(P)/route_eco_$(2).log
endef

$(P)/route_eco_1.stamp: $(P)/detail_route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS) $(P)/detail_route.odb \
	    --value "margins $(PARTITION_ECO_SETUP_MARGIN) $(PARTITION_ECO_HOLD_MARGIN)"

$(P)/route_eco_1.odb: $(P)/route_eco_1.stamp
	$(call route_eco,detail_route,1)

$(P)/route_eco_2.stamp: $(P)/route_eco_1.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS) $(P)/route_eco_1.odb \
	    --value "margins $(PARTITION_ECO_SETUP_MARGIN) $(PARTITION_ECO_HOLD_MARGIN)"

$(P)/route_eco_2.odb: $(P)/route_eco_2.stamp
	$(call route_eco,route_eco_1,2)

$(P)/route_eco_3.stamp: $(P)/route_eco_2.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS) $(P)/route_eco_2.odb \
	    --value "margins $(PARTITION_ECO_SETUP_MARGIN) $(PARTITION_ECO_HOLD_MARGIN)"

$(P)/route_eco_3.odb: $(P)/route_eco_3.stamp
	$(call route_eco,route_eco_2,3)

# Fill, final views and extracted timing
$(P)/final.stamp: $(P)/route_eco_3.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/final.tcl $(ROOT)/flow/tcl/corner_spef.tcl $(CORNER_INPUTS) $(PARTITION_SDC) \
	    $(P)/route_eco_3.odb $(RCX_RULES)

$(P)/final.odb: $(P)/final.stamp
	$(call run,env $(PARTITION_CORNERS) SCAN_FREE=0 RCX_RULES=$(RCX_RULES) IN=$(call rel,$(P))/route_eco_3.odb \
	    OUT=$(call rel,$@) DEF=$(call rel,$(P))/final.def NETLIST=$(call rel,$(P))/final.v \
	    SPEF=$(call rel,$(P))/final.spef REPORT=$(call rel,$(P))/final.rpt \
	    $(OPENROAD) flow/tcl/final.tcl,$(P)/final.log)
	@head -20 $(P)/final.rpt

# GDS from the kit's cell and SRAM layouts, and a picture of it
KIT_MAP     := $(KIT)/../libs.tech/klayout/tech/sg13g2.map
KIT_LAYERS  := $(KIT)/../libs.tech/klayout/tech/sg13g2.lyp
CELL_GDS    := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KLAYOUT     := klayout -zz -r

$(P)/final.gds: $(P)/final.odb $(ROOT)/flow/py/stream_gds.py
	$(call run,$(KLAYOUT) flow/py/stream_gds.py -rd def=$(call rel,$(P))/final.def -rd top=client_partition \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(KIT_MAP) -rd out=$(call rel,$@),$(P)/gds.log)

$(P)/layout.png: $(P)/final.gds $(ROOT)/flow/py/layout_image.py
	$(call run,$(KLAYOUT) flow/py/layout_image.py -rd gds=$(call rel,$<) -rd layers=$(KIT_LAYERS) \
	    -rd out=$(call rel,$@),$(P)/layout_image.log)

# Placed timing
$(P)/place_timing.stamp: $(P)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/report_placed.tcl $(TIMING_INPUTS) $(PARTITION_SDC) $(P)/detail_place.odb \
	    --value "paths $(PARTITION_PATHS)"

$(P)/place_timing.rpt: $(P)/place_timing.stamp
	$(call run,env $(PARTITION_TIMING) SCAN_FREE=0 IN=$(call rel,$(P))/detail_place.odb REPORT=$(call rel,$@) \
	    SUMMARY=$(call rel,$(P))/place_timing.json NAMED_PATHS="$(PARTITION_PATHS)" \
	    $(OPENROAD) flow/tcl/report_placed.tcl,$(P)/place_timing.log)
	@grep -A5 "worst setup" $@

# Constraint checks, each mode in a session of its own
$(P)/constraints.stamp: $(P)/stitch.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/check_constraints.tcl $(ROOT)/flow/tcl/open.tcl $(ROOT)/constraints/long_life.sdc \
	    $(GRADE) $(ROOT)/constraints/client_partition_func.sdc $(ROOT)/constraints/client_partition_shift.sdc $(P)/stitch.odb

$(P)/constraints.rpt: $(P)/constraints.stamp
	@rm -f $@
	for mode in func shift; do \
	    ( cd $(ROOT) && env LIBS="$(CELLS_SLOW) $(SRAM_SLOW)" IN=$(call rel,$(P))/stitch.odb MODE=$$mode \
	        SDC=constraints/client_partition_$$mode.sdc $(OPENROAD) flow/tcl/check_constraints.tcl ) > $@.$$mode 2>&1 \
	        || { tail -30 $@.$$mode; exit 1; }; \
	    if grep -E "WARNING STA-[0-9]+.*not found" $@.$$mode; then exit 1; fi; \
	done
	cat $@.func $@.shift | grep check_constraints > $@

# Floorplan and scan targets
$(P)/check_floorplan.stamp: $(P)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/scripts/check_floorplan.py $(P)/detail_place.odb $(P)/floorplan.json \
	    $(ROOT)/signoff/client_partition.limits.toml --value "$(PARTITION_LAYERS) $(PARTITION_CHAINS)"

$(P)/check_floorplan.rpt: $(P)/check_floorplan.stamp
	$(call run,$(PYROAD) scripts/check_floorplan.py --level client_partition --db $(call rel,$(P))/detail_place.odb \
	    --floorplan $(call rel,$(P))/floorplan.json --limits signoff/client_partition.limits.toml \
	    --layers $(PARTITION_LAYERS) --chains "$(PARTITION_CHAINS)" --stitched --report $(call rel,$@),$(P)/check_floorplan.log)

# Abstract for the top: the LEF of the routed partition, and one timing view
# a corner from its extracted parasitics
$(P)/abstract.stamp: $(P)/final.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/abstract_lef.tcl $(ROOT)/flow/tcl/timing_model.tcl $(TIMING_INPUTS) $(PARTITION_SDC) \
	    $(P)/final.odb $(P)/final.spef

$(P)/client_partition.lef: $(P)/abstract.stamp
	$(call run,env IN=$(call rel,$(P))/final.odb OUT=$(call rel,$@) $(OPENROAD) flow/tcl/abstract_lef.tcl,$(P)/abstract_lef.log)

# The top's flow and sign-off read the abstract with each input's gate area
# less the partition's own wire at the pin over the limit of 200 (the
# technology LEF's ANTENNACUMAREARATIO of every metal layer), since the
# router sees none of the partition's wires.
ANTENNA_LIMIT := 200

$(P)/top_view.stamp: $(P)/abstract.stamp FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/antenna_values.py $(ROOT)/flow/py/lef_antenna.py $(P)/final.odb $(P)/client_partition.lef \
	    --value "limit $(ANTENNA_LIMIT)"

$(P)/client_partition_antenna.lef: $(P)/client_partition.lef $(P)/top_view.stamp
	$(call run,env IN=$(call rel,$(P))/final.odb OUT=$(call rel,$(P))/client_partition_antenna.json \
	    $(PYROAD) flow/py/antenna_values.py,$(P)/antenna_values.log)
	cd $(ROOT) && python3 flow/py/lef_antenna.py --lef $(call rel,$(P))/client_partition.lef \
	    --values $(call rel,$(P))/client_partition_antenna.json --own-metal-limit $(ANTENNA_LIMIT) --out $(call rel,$@)

CORNER_slow := slow_1p08V_125C
CORNER_typ  := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
ROLE_slow   := slow
ROLE_typ    := typical
ROLE_fast   := fast
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# The slow and fast views take the scaled parasitics that the final stage
# writes for its own timing, and the typical view the extracted ones.
SPEF_slow := final_slow.spef
SPEF_typ  := final.spef
SPEF_fast := final_fast.spef

$(P)/client_partition_%.lib: $(P)/abstract.stamp
	$(call run,env LIBS="$(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$*).lib $(SRAM_VIEWS)/lib/$(SRAM)_$(SRAM_CORNER_$*).lib" \
	    IN=$(call rel,$(P))/final.odb SPEF=$(call rel,$(P))/$(SPEF_$*) OUT=$(call rel,$@) SDC=$(call rel,$(PARTITION_SDC)) \
	    ROLE=$(ROLE_$*) CORNER=$(CORNER_$*) $(OPENROAD) flow/tcl/timing_model.tcl,$(P)/timing_model_$*.log)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition through global placement and its stitched chains, with every
# check that does not need the later stages.
ci: $(P)/constraints.rpt $(P)/ci_floorplan.rpt

$(P)/ci_floorplan.stamp: $(P)/stitch.odb FORCE
	@$(STAMP) $@ $(ROOT)/scripts/check_floorplan.py $(P)/stitch.odb $(P)/floorplan.json \
	    $(ROOT)/signoff/client_partition.limits.toml --value "$(PARTITION_LAYERS) $(PARTITION_CHAINS)"

$(P)/ci_floorplan.rpt: $(P)/ci_floorplan.stamp
	$(call run,$(PYROAD) scripts/check_floorplan.py --level client_partition --db $(call rel,$(P))/stitch.odb \
	    --floorplan $(call rel,$(P))/floorplan.json --limits signoff/client_partition.limits.toml \
	    --layers $(PARTITION_LAYERS) --chains "$(PARTITION_CHAINS)" --stitched --global-placement \
	    --report $(call rel,$@),$(P)/ci_floorplan.log)
	@tail -1 $@

# ----------------------------------------------------------------------------
# Demapper top
# ----------------------------------------------------------------------------

include top.mk

# ----------------------------------------------------------------------------
# Hand-off, committed abstracts and timing reports
# ----------------------------------------------------------------------------

include handoff.mk

# ----------------------------------------------------------------------------
# Checks and cleaning
# ----------------------------------------------------------------------------

check: $(P)/check_floorplan.rpt $(P)/constraints.rpt $(D)/check_floorplan.rpt $(D)/constraints.rpt

clean-partition:
	rm -rf $(P)

clean-top:
	rm -rf $(D)

clean: clean-partition clean-top
	rm -rf $(ROOT)/build/grade
