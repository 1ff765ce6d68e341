# ============================================================================
# top.mk
# Physical flow of the demapper top
# ============================================================================

# ----------------------------------------------------------------------------
# Demapper top
# ----------------------------------------------------------------------------

D := $(ROOT)/build/demapper

TOP_RTL     ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/partition/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
TOP_SDC     := $(ROOT)/constraints/demapper_func.sdc
TOP_CHAINS  := clk_core:16,17 clk_axi:18 clk_tref:19
TOP_LAYERS  := Metal2-TopMetal2
TOP_PATHS   := {Line input} {u_aligner.*/D} {AXI slave} {u_axi.*/D}
TOP_DENSITY := 0.45

# The partition enters as its abstract, its timing views and its layout.
# PARTITION_BUILD can name a copy of these views, so that a rebuild of the
# partition does not restart the top.
PARTITION_BUILD ?= $(P)
ABSTRACT       := $(PARTITION_BUILD)/client_partition_antenna.lef
PARTITION_SLOW := $(PARTITION_BUILD)/client_partition_slow.lib
PARTITION_FAST := $(PARTITION_BUILD)/client_partition_fast.lib
PARTITION_GDS  := $(PARTITION_BUILD)/final.gds
TOP_LIBS       := $(CELLS_SLOW) $(PARTITION_SLOW)

top: $(D)/place_timing.rpt $(D)/check_floorplan.rpt $(D)/constraints.rpt $(D)/final.odb $(D)/final.gds \
     $(D)/layout.png $(D)/demapper.lef $(D)/demapper_slow.lib $(D)/demapper_typ.lib $(D)/demapper_fast.lib

top-synth: $(D)/synth.v

# Synthesis, with the partition as a black box
$(D)/synth.stamp: FORCE
	@mkdir -p $(D)
	@$(STAMP) $@ $(ROOT)/flow/tcl/synth.tcl $(TOP_RTL) $(CELLS_SLOW) --value "top demapper"

$(D)/synth.v: $(D)/synth.stamp
	$(call run,env DESIGN=demapper OUT=$(call rel,$(D)) LIB_SLOW=$(CELLS_SLOW) LIB_MACROS=$(SRAM_SLOW) \
	    BLACKBOXES=client_partition RTL="$(call rel,$(TOP_RTL))" PERIOD_PS=7470 yosys -c flow/tcl/synth.tcl,$(D)/synth.log)

# Scan replacement
$(D)/scan.stamp: $(D)/synth.v $(TECH_FLOW_LEF) $(ABSTRACT) $(PARTITION_SLOW) FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/scan_replace.py $(D)/synth.v $(TECH_FLOW_LEF) $(ABSTRACT) $(PARTITION_SLOW)

$(D)/scan.odb: $(D)/scan.stamp
	$(call run,env LEFS="$(call rel,$(TECH_FLOW_LEF)) $(CELL_LEF) $(call rel,$(ABSTRACT))" LIBS="$(call rel,$(TOP_LIBS))" \
	    NETLIST=$(call rel,$(D))/synth.v DESIGN=demapper OUT=$(call rel,$@) \
	    $(PYROAD) flow/py/scan_replace.py,$(D)/scan.log)

# Floorplan
$(D)/floorplan.stamp: $(D)/scan.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/floorplan_top.py $(D)/scan.odb

$(D)/floorplan.odb: $(D)/floorplan.stamp
	$(call run,env IN=$(call rel,$(D))/scan.odb OUT=$(call rel,$@) SUMMARY=$(call rel,$(D))/floorplan.json \
	    $(PYROAD) flow/py/floorplan_top.py,$(D)/floorplan.log)

# Power grid
$(D)/pdn.stamp: $(D)/floorplan.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/pdn_top.tcl $(ROOT)/flow/tcl/open.tcl $(D)/floorplan.odb

$(D)/pdn.odb: $(D)/pdn.stamp
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" IN=$(call rel,$(D))/floorplan.odb OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/pdn_top.tcl,$(D)/pdn.log)

TOP_TIMING = LIBS="$(call rel,$(TOP_LIBS))" SDC=$(call rel,$(TOP_SDC)) ROUTING_LAYERS=$(TOP_LAYERS) DESIGN=demapper

# Global placement
$(D)/global_place.stamp: $(D)/pdn.odb $(GRADE) FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/global_place.tcl $(TIMING_INPUTS) $(TOP_SDC) $(D)/pdn.odb --value "density $(TOP_DENSITY)"

$(D)/global_place.odb: $(D)/global_place.stamp
	$(call run,env $(TOP_TIMING) SCAN_FREE=1 PLACE_DENSITY=$(TOP_DENSITY) IN=$(call rel,$(D))/pdn.odb \
	    OUT=$(call rel,$@) $(OPENROAD) flow/tcl/global_place.tcl,$(D)/global_place.log)

# Scan stitching
$(D)/stitch.stamp: $(D)/global_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/scan_stitch.py $(D)/global_place.odb --value "chains $(TOP_CHAINS)"

$(D)/stitch.odb: $(D)/stitch.stamp
	$(call run,env IN=$(call rel,$(D))/global_place.odb OUT=$(call rel,$@) REPORT=$(call rel,$(D))/scan_chains.json \
	    CHAINS="$(TOP_CHAINS)" $(PYROAD) flow/py/scan_stitch.py,$(D)/stitch.log)

# Repair and detailed placement
$(D)/detail_place.stamp: $(D)/stitch.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/detail_place.tcl $(TIMING_INPUTS) $(TOP_SDC) $(D)/stitch.odb

$(D)/detail_place.odb: $(D)/detail_place.stamp
	$(call run,env $(TOP_TIMING) SCAN_FREE=1 IN=$(call rel,$(D))/stitch.odb OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/detail_place.tcl,$(D)/detail_place.log)

# Clock trunk, H-tree, branches and taps
$(D)/clock.stamp: $(D)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/clock_tree_top.py $(D)/detail_place.odb

$(D)/clock.odb: $(D)/clock.stamp
	$(call run,env IN=$(call rel,$(D))/detail_place.odb OUT=$(call rel,$@) REPORT=$(call rel,$(D))/clock.json \
	    $(PYROAD) flow/py/clock_tree_top.py,$(D)/clock.log)
	@tail -1 $(D)/clock.log

# Buffers at the ports that buffer_ports leaves out, ahead of the repair
# that follows the tree
$(D)/ports.stamp: $(D)/clock.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/ports_top.tcl $(ROOT)/flow/tcl/open.tcl $(D)/clock.odb

$(D)/ports.odb: $(D)/ports.stamp
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" IN=$(call rel,$(D))/clock.odb OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/ports_top.tcl,$(D)/ports.log)
	@grep "^ports_top" $(D)/ports.log

# Timing sessions of the later stages, with the fast corner loaded too
TOP_CORNERS = $(TOP_TIMING) FAST_LIBS="$(call rel,$(CELLS_FAST) $(PARTITION_FAST))"

# Leaves, delay matching, trunk rule and repair
$(D)/cts.stamp: $(D)/ports.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/cts_top.tcl $(CORNER_INPUTS) $(TOP_SDC) $(PARTITION_SLOW) $(PARTITION_FAST) \
	    $(D)/ports.odb

$(D)/cts.odb: $(D)/cts.stamp
	$(call run,env $(TOP_CORNERS) SCAN_FREE=1 PARTITION_SLOW=$(call rel,$(PARTITION_SLOW)) \
	    PARTITION_FAST=$(call rel,$(PARTITION_FAST)) IN=$(call rel,$(D))/ports.odb OUT=$(call rel,$@) \
	    REPORT=$(call rel,$(D))/cts.rpt $(OPENROAD) flow/tcl/cts_top.tcl,$(D)/cts.log)
	@head -22 $(D)/cts.rpt

# Antenna diodes at the partition edges
$(D)/antennas.stamp: $(D)/cts.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/antennas_top.py $(D)/cts.odb

$(D)/antennas.odb: $(D)/antennas.stamp
	$(call run,env IN=$(call rel,$(D))/cts.odb OUT=$(call rel,$@) $(PYROAD) flow/py/antennas_top.py,$(D)/antennas.log)
	@grep "^antennas_top" $(D)/antennas.log

# Global route, hold on routed wires and antennas. Signals stay on Metal2
# to Metal5, and TopMetal1 and TopMetal2 carry the grid.
#
# The horizontal layers keep small reserves: in front of a partition's north
# pin field the client nets of one partition run along the 30 um north
# channel, and with 40% of Metal3 and 10% of Metal5 held back, the route in
# front of the wider P6 partition overflowed by one track there.
TOP_ROUTE_LAYERS := Metal2-Metal5
TOP_ADJUSTMENTS  := Metal2 0.65 Metal3 0.30 Metal4 0.15 Metal5 0.05
TOP_ROUTE = ROUTING_LAYERS=$(TOP_ROUTE_LAYERS) CLOCK_LAYERS=Metal4-Metal5 LAYER_ADJUSTMENTS="$(TOP_ADJUSTMENTS)"

$(D)/global_route.stamp: $(D)/antennas.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/global_route_top.tcl $(CORNER_INPUTS) $(TOP_SDC) $(D)/antennas.odb \
	    --value "layers $(TOP_ROUTE_LAYERS) clock Metal4-Metal5 adjustments $(TOP_ADJUSTMENTS)"

$(D)/global_route.odb: $(D)/global_route.stamp
	$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=1 PHASE=repair IN=$(call rel,$(D))/antennas.odb \
	    OUT=$(call rel,$(D))/global_repair.odb CONGESTION=$(call rel,$(D))/congestion_repair.rpt \
	    $(OPENROAD) flow/tcl/global_route_top.tcl,$(D)/global_repair.log)
	$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=1 PHASE=route IN=$(call rel,$(D))/global_repair.odb \
	    OUT=$(call rel,$@) REPORT=$(call rel,$(D))/global_route.rpt GUIDES=$(call rel,$(D))/route.guide \
	    CONGESTION=$(call rel,$(D))/congestion.rpt $(OPENROAD) flow/tcl/global_route_top.tcl,$(D)/global_route.log)
	@head -20 $(D)/global_route.rpt

# Detailed route and antennas, on eight threads
$(D)/detail_route.stamp: $(D)/global_route.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/detail_route.tcl $(ROOT)/flow/tcl/trunk_hold.tcl $(ROOT)/flow/tcl/open.tcl \
	    $(D)/global_route.odb $(D)/route.guide \
	    --value "layers $(TOP_ROUTE_LAYERS) clock Metal4-Metal5"

# The trunk is routed alone in a session of its own, and the signal nets
# then route around it in a second session.
$(D)/detail_route.odb: $(D)/detail_route.stamp
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" $(TOP_ROUTE) PHASE=trunk \
	    IN=$(call rel,$(D))/global_route.odb OUT=$(call rel,$(D))/detail_route_trunk.odb GUIDES=$(call rel,$(D))/route.guide \
	    DRC=$(call rel,$(D))/route_drc_trunk.rpt \
	    $(OPENROAD_ROUTE) flow/tcl/detail_route.tcl,$(D)/detail_route_trunk.log)
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" $(TOP_ROUTE) PHASE=route \
	    IN=$(call rel,$(D))/detail_route_trunk.odb OUT=$(call rel,$@) GUIDES=$(call rel,$(D))/route.guide \
	    DRC=$(call rel,$(D))/route_drc.rpt ANTENNA=$(call rel,$(D))/antenna.rpt \
	    $(OPENROAD_ROUTE) flow/tcl/detail_route.tcl,$(D)/detail_route.log)

# Repair on extracted parasitics, as in the partition. Global-route repair
# reads the platform's Metal5 capacitance, which is less than half of what
# the strip's side-by-side bus wires extract, so the long register-bus and
# read-data nets reach detailed routing with slews over the limit. The rounds
# size their drivers on the extracted wires and mend hold on them.
TOP_ECO_SETUP_MARGIN := 0.10
TOP_ECO_HOLD_MARGIN  := 0.05
TOP_ECO_INPUTS := $(ECO_INPUTS) $(TOP_SDC) $(PARTITION_SLOW) $(PARTITION_FAST)

# A round from the database $(1) to route_eco_$(2).odb
define top_route_eco
$(call run,env LIBS="$(call rel,$(TOP_LIBS))" RCX_RULES=$(RCX_RULES) IN=$(call rel,$(D))/$(1).odb \
    SPEF=$(call rel,$(D))/route_eco_$(2).spef $(OPENROAD) flow/tcl/extract.tcl,$(D)/route_eco_$(2)_extract.log)
$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=1 SRAM_COLUMN=0 \
    SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
    IN=$(call rel,$(D))/$(1).odb OUT=$(call rel,$(D))/route_eco_$(2).odb \
    SPEF=$(call rel,$(D))/route_eco_$(2).spef REPORT=$(call rel,$(D))/route_eco_$(2).rpt \
    CONGESTION=$(call rel,$(D))/route_eco_$(2)_congestion.rpt DRC=$(call rel,$(D))/route_eco_$(2)_drc.rpt \
    ANTENNA=$(call rel,$(D))/route_eco_$(2)_antenna.rpt $(OPENROAD_ROUTE) flow/tcl/route_eco.tcl,$(D)/route_eco_$(2).log)
@grep "route_eco:" $(D)/route_eco_$(2).log
endef

$(D)/route_eco_1.stamp: $(D)/detail_route.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_INPUTS) $(D)/detail_route.odb \
	    --value "margins $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)"

$(D)/route_eco_1.odb: $(D)/route_eco_1.stamp
	$(call top_route_eco,detail_route,1)

$(D)/route_eco_2.stamp: $(D)/route_eco_1.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_INPUTS) $(D)/route_eco_1.odb \
	    --value "margins $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)"

$(D)/route_eco_2.odb: $(D)/route_eco_2.stamp
	$(call top_route_eco,route_eco_1,2)

# Fill, final views and extracted timing
$(D)/final.stamp: $(D)/route_eco_2.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/final.tcl $(CORNER_INPUTS) $(TOP_SDC) $(D)/route_eco_2.odb $(RCX_RULES)

$(D)/final.odb: $(D)/final.stamp
	$(call run,env $(TOP_CORNERS) SCAN_FREE=0 RCX_RULES=$(RCX_RULES) IN=$(call rel,$(D))/route_eco_2.odb \
	    OUT=$(call rel,$@) DEF=$(call rel,$(D))/final.def NETLIST=$(call rel,$(D))/final.v \
	    SPEF=$(call rel,$(D))/final.spef REPORT=$(call rel,$(D))/final.rpt \
	    $(OPENROAD) flow/tcl/final.tcl,$(D)/final.log)
	@head -20 $(D)/final.rpt

# The final stage writes these beside its database.
$(D)/final.def $(D)/final.v $(D)/final.spef $(D)/final_slow.spef $(D)/final_fast.spef: $(D)/final.odb ;

# GDS with the kit's cells and the partition's own layout, and a picture
$(D)/final.gds: $(D)/final.odb $(PARTITION_GDS) $(ROOT)/flow/py/stream_gds_top.py
	$(call run,$(KLAYOUT) flow/py/stream_gds_top.py -rd def=$(call rel,$(D))/final.def -rd top=demapper \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(call rel,$(ABSTRACT))" -rd layouts="$(CELL_GDS)" \
	    -rd blocks=$(call rel,$(PARTITION_GDS)) -rd map=$(KIT_MAP) -rd out=$(call rel,$@),$(D)/gds.log)

$(D)/layout.png: $(D)/final.gds $(ROOT)/flow/py/layout_image.py
	$(call run,$(KLAYOUT) flow/py/layout_image.py -rd gds=$(call rel,$<) -rd layers=$(KIT_LAYERS) \
	    -rd out=$(call rel,$@),$(D)/layout_image.log)

# Hand-off abstract and timing views of the top, as for the partition: the
# LEF of the routed top, and one timing view a corner from its extracted
# parasitics, each written in a session of its own with the partition's
# view of the same corner.
$(D)/abstract.stamp: $(D)/final.odb $(PARTITION_SLOW) $(PARTITION_FAST) FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/abstract_lef.tcl $(ROOT)/flow/tcl/timing_model.tcl $(TIMING_INPUTS) $(TOP_SDC) \
	    $(D)/final.odb $(D)/final.spef $(PARTITION_BUILD)/client_partition_typ.lib

$(D)/demapper.lef: $(D)/abstract.stamp
	$(call run,env IN=$(call rel,$(D))/final.odb OUT=$(call rel,$@) $(OPENROAD) flow/tcl/abstract_lef.tcl,$(D)/abstract_lef.log)

$(D)/demapper_%.lib: $(D)/abstract.stamp
	$(call run,env LIBS="$(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$*).lib $(call rel,$(PARTITION_BUILD))/client_partition_$*.lib" \
	    IN=$(call rel,$(D))/final.odb SPEF=$(call rel,$(D))/$(SPEF_$*) OUT=$(call rel,$@) SDC=$(call rel,$(TOP_SDC)) \
	    ROLE=$(ROLE_$*) CORNER=$(CORNER_$*) CELL=demapper $(OPENROAD) flow/tcl/timing_model.tcl,$(D)/timing_model_$*.log)

# Placed timing
$(D)/place_timing.stamp: $(D)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/report_placed.tcl $(TIMING_INPUTS) $(TOP_SDC) $(D)/detail_place.odb \
	    --value "paths $(TOP_PATHS)"

$(D)/place_timing.rpt: $(D)/place_timing.stamp
	$(call run,env $(TOP_TIMING) SCAN_FREE=0 IN=$(call rel,$(D))/detail_place.odb REPORT=$(call rel,$@) \
	    SUMMARY=$(call rel,$(D))/place_timing.json NAMED_PATHS="$(TOP_PATHS)" \
	    $(OPENROAD) flow/tcl/report_placed.tcl,$(D)/place_timing.log)
	@grep -A5 "worst setup" $@

# Constraint checks
$(D)/constraints.stamp: $(D)/stitch.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/check_constraints.tcl $(ROOT)/flow/tcl/open.tcl $(ROOT)/constraints/long_life.sdc \
	    $(GRADE) $(ROOT)/constraints/demapper_func.sdc $(ROOT)/constraints/demapper_shift.sdc $(D)/stitch.odb

$(D)/constraints.rpt: $(D)/constraints.stamp
	@rm -f $@
	for mode in func shift; do \
	    ( cd $(ROOT) && env LIBS="$(call rel,$(TOP_LIBS))" IN=$(call rel,$(D))/stitch.odb MODE=$$mode \
	        SDC=constraints/demapper_$$mode.sdc $(OPENROAD) flow/tcl/check_constraints.tcl ) > $@.$$mode 2>&1 \
	        || { tail -30 $@.$$mode; exit 1; }; \
	    if grep -E "WARNING STA-[0-9]+.*not found" $@.$$mode; then exit 1; fi; \
	done
	cat $@.func $@.shift | grep check_constraints > $@

# Floorplan and scan targets
$(D)/check_floorplan.stamp: $(D)/detail_place.odb FORCE
	@$(STAMP) $@ $(ROOT)/scripts/check_floorplan.py $(D)/detail_place.odb $(D)/floorplan.json \
	    $(ROOT)/signoff/demapper.limits.toml --value "$(TOP_LAYERS) $(TOP_CHAINS)"

$(D)/check_floorplan.rpt: $(D)/check_floorplan.stamp
	$(call run,$(PYROAD) scripts/check_floorplan.py --level demapper --db $(call rel,$(D))/detail_place.odb \
	    --floorplan $(call rel,$(D))/floorplan.json --limits signoff/demapper.limits.toml \
	    --layers $(TOP_LAYERS) --chains "$(TOP_CHAINS)" --stitched --report $(call rel,$@),$(D)/check_floorplan.log)

