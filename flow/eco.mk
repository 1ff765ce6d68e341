# ============================================================================
# eco.mk
# Revision 1.1 ECO on the routed top of release 1.0
# ============================================================================

# The ECO starts from release 1.0's routed top, which the stages of top.mk
# build, and never changes a file of that build. Its RTL is the patched copy
# that make eco-src writes.
E       := $(ROOT)/build/demapper_eco
ECO_SRC := $(ROOT)/build/eco/src
ECO_RTL  = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv) $(wildcard $(ECO_SRC)/rtl/partition/*.sv) \
           $(wildcard $(ECO_SRC)/rtl/top/*.sv))

# The partition's antenna values come from release 1.0's hand-off, whichever
# hand-off folder the call names, so that make handoff-eco finds the patch
# up to date. With $(H) here, that call took another path into the patch's
# stamp and ran the patch again.
PARTITION_ANTENNA := $(ROOT)/build/handoff/work/client_partition_antenna.json

.PHONY: eco

eco: $(E)/final.odb $(E)/final.gds $(E)/layout.png $(E)/demapper.lef \
     $(E)/demapper_slow.lib $(E)/demapper_typ.lib $(E)/demapper_fast.lib

# ----------------------------------------------------------------------------
# Reference netlist and difference
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as release 1.0's was.
$(E)/synth.stamp: FORCE
	@mkdir -p $(E)
	@test -f $(ECO_SRC)/rtl/top/client_bank.sv || { echo "FAIL  no patched copy in $(ECO_SRC): run make eco-src"; exit 1; }
	@$(STAMP) $@ $(ROOT)/flow/tcl/synth.tcl $(ECO_RTL) $(CELLS_SLOW) --value "top demapper"

$(E)/synth.v: $(E)/synth.stamp
	$(call run,env DESIGN=demapper OUT=$(call rel,$(E)) LIB_SLOW=$(CELLS_SLOW) LIB_MACROS=$(SRAM_SLOW) \
	    BLACKBOXES=client_partition RTL="$(call rel,$(ECO_RTL))" PERIOD_PS=7470 yosys -c flow/tcl/synth.tcl,$(E)/synth.log)

# Registers added, registers whose next state changed, and the nets of the
# routed netlist that the patch can reuse, from the netlists on random
# vectors. The ECO's equivalence check then proves the result against the
# patched RTL.
$(E)/difference.stamp: $(E)/synth.v $(D)/synth.v $(D)/final.v FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/eco_diff.py $(E)/synth.v $(D)/synth.v $(D)/final.v $(CELLS_SLOW) $(PARTITION_SLOW)

$(E)/difference.json: $(E)/difference.stamp
	$(call run,python3 flow/py/eco_diff.py --before $(call rel,$(D))/synth.v --after $(call rel,$(E))/synth.v \
	    --final $(call rel,$(D))/final.v --cells $(CELLS_SLOW) --blackbox $(call rel,$(PARTITION_SLOW)) --top demapper \
	    --work $(call rel,$(E))/difference --out $(call rel,$@),$(E)/difference.log)
	@cat $(E)/difference.log

$(E)/reference.json: $(E)/synth.v
	$(call run,yosys -q -p "read_liberty -lib $(CELLS_SLOW); read_liberty -lib $(call rel,$(PARTITION_SLOW)); \
	    read_verilog $(call rel,$<); hierarchy -top demapper; write_json $(call rel,$@)",$(E)/reference.log)

# ----------------------------------------------------------------------------
# Patch, placement and route
# ----------------------------------------------------------------------------

# The copied logic is repaired on placement estimates towards this setup
# slack, because the ECO's target keeps the top's slack within 0.05 ns of
# release 1.0's +0.567 ns, and extraction read the banks' comparison
# 0.88 ns worse than the estimates did (run E10: +1.34 at placement,
# +0.46 extracted). Its hold margin covers the new registers that sample
# partition outputs directly, which had 0.04 ns at placement, against the
# target's 0.037 ns.
PATCH_SETUP_MARGIN := 1.60
PATCH_HOLD_MARGIN  := 0.15
# New cells are padded by two sites a side and spread by the global placer
# with every start cell held, to this density.
PATCH_PADDING      := 2
PATCH_DENSITY      := 0.90

# The route of the changed nets: "trunk" (run E15) holds the trunk alone,
# and the router may route neighbours of the changed nets again; "held"
# (runs E16 to E28) holds every start net, moves new cells to free pin
# access, keeps new wires off the nets of release 1.0's slowest paths,
# routes in sessions of its own (flow/py/eco_route_held.py) and sizes new
# cells on the extracted wires (doc/eco.rst, section 2.5).
ECO_ROUTE ?= trunk
HELD_ROUTE := $(if $(filter held,$(ECO_ROUTE)),1,0)

# Nets of release 1.0's paths below this slack at the slow corner, which
# the patch holds with a halo so that no new wire runs beside them
# (flow/tcl/eco_critical.tcl); the target keeps release 1.0's +0.567 ns
# less 0.05 ns, and E21 took 0.39 ns from a path with +0.85 ns.
ECO_CRITICAL_SLACK := 1.00

$(E)/critical.stamp: $(D)/final.odb FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/eco_critical.tcl $(TIMING_INPUTS) $(TOP_SDC) $(PARTITION_SLOW) $(PARTITION_FAST) \
	    $(D)/final.odb $(D)/final_slow.spef $(D)/final_fast.spef --value "slack $(ECO_CRITICAL_SLACK)"

$(E)/critical_nets.txt: $(E)/critical.stamp
	$(call run,env $(TOP_CORNERS) SCAN_FREE=0 IN=$(call rel,$(D))/final.odb SPEF_SLOW=$(call rel,$(D))/final_slow.spef \
	    SPEF_FAST=$(call rel,$(D))/final_fast.spef CRITICAL_SLACK=$(ECO_CRITICAL_SLACK) OUT=$(call rel,$@) \
	    $(OPENROAD) flow/tcl/eco_critical.tcl,$(E)/critical.log)
	@grep "eco_critical:" $(E)/critical.log

CRITICAL_NETS := $(if $(filter 1,$(HELD_ROUTE)),$(E)/critical_nets.txt)

$(E)/patch.stamp: $(E)/difference.json $(E)/reference.json $(D)/final.odb $(PARTITION_ANTENNA) $(CRITICAL_NETS) FORCE
	@$(STAMP) $@ $(ROOT)/flow/py/eco_top.py $(ROOT)/flow/py/eco_route_held.py $(ROOT)/flow/tcl/eco_pin_access.tcl \
	    $(ROOT)/flow/tcl/trunk_hold.tcl \
	    $(ROOT)/flow/tcl/signal_hold.tcl $(TIMING_INPUTS) $(TOP_SDC) \
	    $(PARTITION_SLOW) $(PARTITION_FAST) $(E)/difference.json $(E)/reference.json $(D)/final.odb $(PARTITION_ANTENNA) \
	    $(CRITICAL_NETS) --value "route $(ECO_ROUTE)" \
	    --value "layers $(TOP_ROUTE_LAYERS) clock Metal4-Metal5 adjustments $(TOP_ADJUSTMENTS)" \
	    --value "margins $(PATCH_SETUP_MARGIN) $(PATCH_HOLD_MARGIN) placement $(PATCH_PADDING) $(PATCH_DENSITY)"

$(E)/patch.odb: $(E)/patch.stamp
	$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=0 SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
	    HOLD_MARGIN=$(PATCH_HOLD_MARGIN) PADDING=$(PATCH_PADDING) DENSITY=$(PATCH_DENSITY) THREADS=8 IN=$(call rel,$(D))/final.odb REFERENCE=$(call rel,$(E))/reference.json \
	    DIFFERENCE=$(call rel,$(E))/difference.json TOP=demapper PARTITION_ANTENNA=$(call rel,$(PARTITION_ANTENNA)) \
	    HELD_ROUTE=$(HELD_ROUTE) CRITICAL_NETS=$(call rel,$(CRITICAL_NETS)) \
	    OUT=$(call rel,$@) REPORT=$(call rel,$(E))/patch.json CONGESTION=$(call rel,$(E))/patch_congestion.rpt \
	    DRC=$(call rel,$(E))/patch_drc.rpt ANTENNA=$(call rel,$(E))/patch_antenna.rpt \
	    openroad -python -exit -threads 8 flow/py/eco_top.py,$(E)/patch.log)
	@grep "^eco_top:" $(E)/patch.log

$(PARTITION_ANTENNA): $(ROOT)/build/handoff/client_partition/client_partition.lef ;

# ----------------------------------------------------------------------------
# Repair, fill and views
# ----------------------------------------------------------------------------

# One round of the top's routed repair on the extracted wires, for what the
# new cells leave. A round that finds nothing to mend passes its database
# on unchanged.
$(E)/route_eco.stamp: $(E)/patch.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_INPUTS) $(E)/patch.odb --value "margins $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)"

$(E)/route_eco.odb: $(E)/route_eco.stamp
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" RCX_RULES=$(RCX_RULES) IN=$(call rel,$(E))/patch.odb \
	    SPEF=$(call rel,$(E))/route_eco.spef $(OPENROAD) flow/tcl/extract.tcl,$(E)/route_eco_extract.log)
	$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=1 SRAM_COLUMN=0 \
	    SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    IN=$(call rel,$(E))/patch.odb OUT=$(call rel,$@) \
	    SPEF=$(call rel,$(E))/route_eco.spef REPORT=$(call rel,$(E))/route_eco.rpt \
	    CONGESTION=$(call rel,$(E))/route_eco_congestion.rpt DRC=$(call rel,$(E))/route_eco_drc.rpt \
	    ANTENNA=$(call rel,$(E))/route_eco_antenna.rpt $(OPENROAD_ROUTE) flow/tcl/route_eco.tcl,$(E)/route_eco.log)
	@grep "route_eco:" $(E)/route_eco.log

# Setup repair of the new cells on the extracted wires: the patch routes
# the changed nets around the held start nets, longer than the placement
# estimates on which it repaired them (run E18: +0.337 ns on the recovery
# paths into the new registers of bank 3, against the target's +0.517).
# New cells alone are sized, towards this margin, and the fast corner's
# hold slack may not fall below the floor where it gets worse.
ECO_SIZE_SETUP_MARGIN := 0.62
ECO_SIZE_HOLD_FLOOR   := 0.06

$(E)/start_cells.txt: $(E)/patch.odb ;

$(E)/size_eco.stamp: $(E)/route_eco.odb $(E)/start_cells.txt FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/eco_size.tcl $(TOP_ECO_INPUTS) $(E)/route_eco.odb $(E)/start_cells.txt \
	    --value "margins $(ECO_SIZE_SETUP_MARGIN) $(ECO_SIZE_HOLD_FLOOR)"

$(E)/size_eco.odb: $(E)/size_eco.stamp
	$(call run,env LIBS="$(call rel,$(TOP_LIBS))" RCX_RULES=$(RCX_RULES) IN=$(call rel,$(E))/route_eco.odb \
	    SPEF=$(call rel,$(E))/size_eco.spef $(OPENROAD) flow/tcl/extract.tcl,$(E)/size_eco_extract.log)
	$(call run,env $(TOP_CORNERS) $(TOP_ROUTE) SCAN_FREE=1 SETUP_MARGIN=$(ECO_SIZE_SETUP_MARGIN) \
	    HOLD_FLOOR=$(ECO_SIZE_HOLD_FLOOR) START_CELLS=$(call rel,$(E))/start_cells.txt \
	    IN=$(call rel,$(E))/route_eco.odb OUT=$(call rel,$@) SPEF=$(call rel,$(E))/size_eco.spef \
	    REPORT=$(call rel,$(E))/size_eco.rpt CONGESTION=$(call rel,$(E))/size_eco_congestion.rpt \
	    DRC=$(call rel,$(E))/size_eco_drc.rpt ANTENNA=$(call rel,$(E))/size_eco_antenna.rpt \
	    $(OPENROAD_ROUTE) flow/tcl/eco_size.tcl,$(E)/size_eco.log)
	@grep "eco_size:" $(E)/size_eco.log

# The held route's sizing round comes between the repair and the final
# stage.
ROUTED := $(if $(filter 1,$(HELD_ROUTE)),$(E)/size_eco.odb,$(E)/route_eco.odb)

$(E)/final.stamp: $(ROUTED) FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/final.tcl $(CORNER_INPUTS) $(TOP_SDC) $(ROUTED) $(RCX_RULES)

$(E)/final.odb: $(E)/final.stamp
	$(call run,env $(TOP_CORNERS) SCAN_FREE=0 RCX_RULES=$(RCX_RULES) IN=$(call rel,$(ROUTED)) \
	    OUT=$(call rel,$@) DEF=$(call rel,$(E))/final.def NETLIST=$(call rel,$(E))/final.v \
	    SPEF=$(call rel,$(E))/final.spef REPORT=$(call rel,$(E))/final.rpt \
	    $(OPENROAD) flow/tcl/final.tcl,$(E)/final.log)
	@head -20 $(E)/final.rpt

$(E)/final.def $(E)/final.v $(E)/final.spef $(E)/final_slow.spef $(E)/final_fast.spef: $(E)/final.odb ;

$(E)/final.gds: $(E)/final.odb $(PARTITION_GDS) $(ROOT)/flow/py/stream_gds_top.py
	$(call run,$(KLAYOUT) flow/py/stream_gds_top.py -rd def=$(call rel,$(E))/final.def -rd top=demapper \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(call rel,$(ABSTRACT))" -rd layouts="$(CELL_GDS)" \
	    -rd blocks=$(call rel,$(PARTITION_GDS)) -rd map=$(KIT_MAP) -rd out=$(call rel,$@),$(E)/gds.log)

$(E)/layout.png: $(E)/final.gds $(ROOT)/flow/py/layout_image.py
	$(call run,$(KLAYOUT) flow/py/layout_image.py -rd gds=$(call rel,$<) -rd layers=$(KIT_LAYERS) \
	    -rd out=$(call rel,$@),$(E)/layout_image.log)

# Abstract and timing views, as for release 1.0
$(E)/abstract.stamp: $(E)/final.odb $(PARTITION_SLOW) $(PARTITION_FAST) FORCE
	@$(STAMP) $@ $(ROOT)/flow/tcl/abstract_lef.tcl $(ROOT)/flow/tcl/timing_model.tcl $(TIMING_INPUTS) $(TOP_SDC) \
	    $(E)/final.odb $(E)/final.spef $(PARTITION_BUILD)/client_partition_typ.lib

$(E)/demapper.lef: $(E)/abstract.stamp
	$(call run,env IN=$(call rel,$(E))/final.odb OUT=$(call rel,$@) $(OPENROAD) flow/tcl/abstract_lef.tcl,$(E)/abstract_lef.log)

$(E)/demapper_%.lib: $(E)/abstract.stamp
	$(call run,env LIBS="$(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$*).lib $(call rel,$(PARTITION_BUILD))/client_partition_$*.lib" \
	    IN=$(call rel,$(E))/final.odb SPEF=$(call rel,$(E))/$(SPEF_$*) OUT=$(call rel,$@) SDC=$(call rel,$(TOP_SDC)) \
	    ROLE=$(ROLE_$*) CORNER=$(CORNER_$*) CELL=demapper $(OPENROAD) flow/tcl/timing_model.tcl,$(E)/timing_model_$*.log)
