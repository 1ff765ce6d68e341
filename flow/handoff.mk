# ============================================================================
# handoff.mk
# Hand-off views, committed abstracts and timing reports
# ============================================================================

# Every folder below is named from the project's root. PARTITION_FINAL and
# TOP_FINAL can name copies of a run's final folders, so that a trial reads a
# fixed run and never starts the flow's own stages, e.g.
#   make -C flow handoff HANDOFF=build/try/handoff PARTITION_FINAL=build/try/client_partition \
#       TOP_FINAL=build/try/demapper PARTITION_BUILD='$(ROOT)/build/try/client_partition'
HANDOFF         ?= build/handoff
REPORTS         ?= build/reports
PARTITION_FINAL ?= $(call rel,$(P))
TOP_FINAL       ?= $(call rel,$(D))
VIEWS_FOLDER    ?= views
TIMING_SUMMARY  ?= runs/timing_summary.rst

H  := $(ROOT)/$(HANDOFF)
R  := $(ROOT)/$(REPORTS)
FP := $(ROOT)/$(PARTITION_FINAL)
FT := $(ROOT)/$(TOP_FINAL)
HP := $(H)/client_partition
HT := $(H)/demapper
HW := $(H)/work

AGING := $(ROOT)/build/grade/aging.tcl

# Timing sessions take one corner and one mode each, on one thread.
SESSION := openroad -exit -no_init -threads 1
STA     := sta -no_init -no_splash -threads 1 -exit

.PHONY: handoff handoff-partition handoff-top views reports

# Prerequisites below name the mode or corner of a pattern's stem.
.SECONDEXPANSION:

$(AGING): $(GRADE)
	@test -f $@ || { echo "FAIL  $@ is missing: remove build/grade and run make -C flow grade"; exit 1; }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each corner's role in the grade, and the kit corner of its cells, SRAM and
# parasitics. The hand-off takes slow, slow_unaged, typ and fast, the reports
# the slow and fast corners aged and unaged.
ROLE_slow_aged     := slow
ROLE_slow_unaged   := slow_unaged
ROLE_fast_unaged   := fast
ROLE_fast_aged     := fast_aged
KIT_slow           := slow
KIT_slow_aged      := slow
KIT_slow_unaged    := slow
KIT_typ            := typ
KIT_fast           := fast
KIT_fast_unaged    := fast
KIT_fast_aged      := fast

# The partition's timing view at each corner, as the top reads it
PARTITION_VIEW_slow        := $(HP)/client_partition_slow.lib
PARTITION_VIEW_slow_aged   := $(HP)/client_partition_slow.lib
PARTITION_VIEW_slow_unaged := $(HP)/client_partition_slow_unaged.lib
PARTITION_VIEW_typ         := $(HP)/client_partition_typ.lib
PARTITION_VIEW_fast        := $(HP)/client_partition_fast.lib
PARTITION_VIEW_fast_unaged := $(HP)/client_partition_fast.lib
PARTITION_VIEW_fast_aged   := $(R)/views/client_partition_fast_aged.lib

cells_at     = $(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$(KIT_$(1))).lib
sram_at      = $(SRAM_VIEWS)/lib/$(SRAM)_$(SRAM_CORNER_$(KIT_$(1))).lib
mode_of      = $(firstword $(subst _, ,$(1)))
corner_of    = $(patsubst $(call mode_of,$(1))_%,%,$(1))
LIBS_client_partition = $(call cells_at,$(1)) $(call sram_at,$(1))
LIBS_demapper         = $(call cells_at,$(1)) $(PARTITION_VIEW_$(1))
LIBS_flat             = $(call cells_at,$(1)) $(call sram_at,$(1))

# A copy of a file under a first line that names its generator $(3), in
# the comment syntax $(1) ... $(2) of its format
define headed
@mkdir -p $(@D)
{ echo '$(1) $(notdir $@), written by $(3)$(if $(2), $(2))'; cat $(4); } > $@
endef

BY_ABSTRACT := flow/tcl/abstract_lef.tcl with antenna values by flow/py/lef_antenna.py (make handoff, copied to views/ by make views)
BY_MODEL    := flow/tcl/timing_model.tcl (make handoff, copied to views/ by make views)
BY_SDC      := scripts/write_sdc.tcl (make handoff)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Each level's layout, abstract, timing views at four corners, netlists,
# parasitics at the three extraction corners, and the constraints of each
# mode and corner as sign-off reads them, written out so that they source
# nothing.
HANDOFF_CORNERS := slow slow_unaged typ fast
MODES           := func shift

handoff_files = $(addprefix $(H)/$(1)/$(1),.gds .lef .v .pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) _slow.spef _typ.spef _fast.spef \
    $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

PARTITION_HANDOFF := $(call handoff_files,client_partition)
TOP_HANDOFF       := $(call handoff_files,demapper)

# A level's folder holds its hand-off files and nothing else.
define prune
@for file in $(1)/*; do \
    case " $(notdir $(2)) " in *" $${file##*/} "*) ;; *) echo "rm $$file"; rm -rf $$file;; esac; \
done
endef

handoff: handoff-partition handoff-top

handoff-partition: $(PARTITION_HANDOFF)
	$(call prune,$(HP),$(PARTITION_HANDOFF))

# The top is built and signed off with the partition's views, so those that
# it read must equal the ones handed off. The top read the abstract with
# other antenna values (its inputs' gate areas less the partition's own
# wire), so they are left out of that comparison.
handoff-top: $(TOP_HANDOFF) $(ABSTRACT) $(PARTITION_SLOW) $(PARTITION_FAST) handoff-partition
	$(call prune,$(HT),$(TOP_HANDOFF))
	@mkdir -p $(HW) && tail -n +2 $(HP)/client_partition.lef | grep -v "^ *ANTENNA" > $(HW)/abstract_read.lef
	@grep -v "^ *ANTENNA" $(ABSTRACT) | cmp -s - $(HW)/abstract_read.lef \
	    || { echo "FAIL  $(ABSTRACT), which the top read, differs from $(HP)/client_partition.lef"; exit 1; }
	@for view in $(PARTITION_SLOW) $(PARTITION_FAST) $(PARTITION_BUILD)/client_partition_typ.lib; do \
	    tail -n +2 $(HP)/$${view##*/} | cmp -s - $$view \
	        || { echo "FAIL  $$view, which the top read, differs from $(HP)/$${view##*/}"; exit 1; }; \
	done

# Layout, with the fill cells
$(HP)/client_partition.gds: $(FP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HT)/demapper.gds: $(FT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstracts with the antenna values of every signal pin, from the level's
# routed database. The flow's own abstract, which the top reads, keeps
# none, so that the top's stages stay as they are.
ANTENNA_INPUTS := $(ROOT)/flow/py/antenna_values.py $(ROOT)/flow/py/lef_antenna.py

define antenna_abstract
@mkdir -p $(HW)
$(call run,env IN=$(call rel,$(1))/final.odb OUT=$(call rel,$(HW))/$(2)_antenna.json \
    $(PYROAD) flow/py/antenna_values.py,$(HW)/$(2)_antenna.log)
@tail -1 $(HW)/$(2)_antenna.log
cd $(ROOT) && python3 flow/py/lef_antenna.py --lef $(call rel,$(1))/$(2).lef \
    --values $(call rel,$(HW))/$(2)_antenna.json --out $(call rel,$(HW))/$(2).lef
$(call headed,#,,$(BY_ABSTRACT),$(HW)/$(2).lef)
endef

$(HP)/client_partition.lef: $(FP)/client_partition.lef $(FP)/final.odb $(ANTENNA_INPUTS)
	$(call antenna_abstract,$(FP),client_partition)

$(HT)/demapper.lef: $(FT)/demapper.lef $(FT)/final.odb $(ANTENNA_INPUTS)
	$(call antenna_abstract,$(FT),demapper)

# The flow's own timing views
$(HP)/client_partition_%.lib: $(FP)/client_partition_%.lib
	$(call headed,/*,*/,$(BY_MODEL),$<)

$(HT)/demapper_%.lib: $(FT)/demapper_%.lib
	$(call headed,/*,*/,$(BY_MODEL),$<)

# Unaged slow views, each in a session of its own like every other view. The
# top's view reads the partition's unaged view.
UNAGED_INPUTS := $(ROOT)/flow/tcl/timing_model.tcl $(GRADE) $(AGING)

$(HW)/client_partition_slow_unaged.lib: $(FP)/final.odb $(FP)/$(SPEF_slow) $(PARTITION_SDC) $(UNAGED_INPUTS)
	@mkdir -p $(@D)
	$(call run,env LIBS="$(call LIBS_client_partition,slow_unaged)" AGING=$(call rel,$(AGING)) \
	    IN=$(call rel,$(FP))/final.odb SPEF=$(call rel,$(FP))/$(SPEF_slow) OUT=$(call rel,$@) \
	    SDC=$(call rel,$(PARTITION_SDC)) ROLE=slow_unaged CORNER=$(CORNER_slow) \
	    $(SESSION) flow/tcl/timing_model.tcl,$(@:.lib=.log))

$(HW)/demapper_slow_unaged.lib: $(FT)/final.odb $(FT)/$(SPEF_slow) $(TOP_SDC) $(PARTITION_VIEW_slow_unaged) $(UNAGED_INPUTS)
	@mkdir -p $(@D)
	$(call run,env LIBS="$(call rel,$(call LIBS_demapper,slow_unaged))" AGING=$(call rel,$(AGING)) \
	    IN=$(call rel,$(FT))/final.odb SPEF=$(call rel,$(FT))/$(SPEF_slow) OUT=$(call rel,$@) \
	    SDC=$(call rel,$(TOP_SDC)) ROLE=slow_unaged CORNER=$(CORNER_slow) CELL=demapper \
	    $(SESSION) flow/tcl/timing_model.tcl,$(@:.lib=.log))

$(HP)/client_partition_slow_unaged.lib: $(HW)/client_partition_slow_unaged.lib
	$(call headed,/*,*/,$(BY_MODEL),$<)

$(HT)/demapper_slow_unaged.lib: $(HW)/demapper_slow_unaged.lib
	$(call headed,/*,*/,$(BY_MODEL),$<)

# Netlists without and with supply pins. Fill cells and other cells without
# a signal pin are left out of both.
define netlists
@mkdir -p $(HW)
$(call run,env IN=$(call rel,$(1))/final.odb OUT=$(call rel,$(HW))/$(2) PARASITICS=0 \
    $(SESSION) scripts/write_views.tcl,$(HW)/$(2)_netlist.log)
cp $(HW)/$(2)/layout/final.v $(H)/$(2)/$(2).v
cp $(HW)/$(2)/layout/final.pg.v $(H)/$(2)/$(2).pg.v
endef

$(HP)/client_partition.v: $(FP)/final.odb $(ROOT)/scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call netlists,$(FP),client_partition)

$(HT)/demapper.v: $(FT)/final.odb $(ROOT)/scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call netlists,$(FT),demapper)

$(HP)/client_partition.pg.v: $(HP)/client_partition.v ;
$(HT)/demapper.pg.v: $(HT)/demapper.v ;

# Parasitics of the final stage at each extraction corner, which the timing
# views were written from
$(HP)/client_partition_%.spef: $(FP)/$$(SPEF_$$*)
	@mkdir -p $(@D)
	cp $< $@

$(HT)/demapper_%.spef: $(FT)/$$(SPEF_$$*)
	@mkdir -p $(@D)
	cp $< $@

# Constraints of a mode at a corner, named LEVEL_MODE_CORNER.sdc
SDC_INPUTS := $(ROOT)/scripts/write_sdc.tcl $(ROOT)/scripts/timing_session.tcl $(ROOT)/constraints/long_life.sdc \
    $(GRADE) $(AGING)

$(HW)/client_partition_%.sdc: $(FP)/final.odb $(foreach kit,slow typ fast,$(HP)/client_partition_$(kit).spef) \
                              $(ROOT)/constraints/client_partition_$$(call mode_of,$$*).sdc $(SDC_INPUTS)
	@mkdir -p $(@D)
	$(call run,env LEVEL=client_partition MODE=$(call mode_of,$*) ROLE=$(ROLE_$(call corner_of,$*)) \
	    LIBS="$(call LIBS_client_partition,$(call corner_of,$*))" DB=$(call rel,$(FP))/final.odb \
	    SPEF=$(call rel,$(HP))/client_partition_$(KIT_$(call corner_of,$*)).spef OUT=$(call rel,$@) \
	    $(SESSION) scripts/write_sdc.tcl,$(@:.sdc=.log))

$(HW)/demapper_%.sdc: $(FT)/final.odb $(foreach kit,slow typ fast,$(HT)/demapper_$(kit).spef) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEW_$(corner))) \
                      $(ROOT)/constraints/demapper_$$(call mode_of,$$*).sdc $(SDC_INPUTS)
	@mkdir -p $(@D)
	$(call run,env LEVEL=demapper MODE=$(call mode_of,$*) ROLE=$(ROLE_$(call corner_of,$*)) \
	    LIBS="$(call rel,$(call LIBS_demapper,$(call corner_of,$*)))" DB=$(call rel,$(FT))/final.odb \
	    SPEF=$(call rel,$(HT))/demapper_$(KIT_$(call corner_of,$*)).spef OUT=$(call rel,$@) \
	    $(SESSION) scripts/write_sdc.tcl,$(@:.sdc=.log))

$(HP)/client_partition_%.sdc: $(HW)/client_partition_%.sdc
	$(call headed,#,,$(BY_SDC),$<)

$(HT)/demapper_%.sdc: $(HW)/demapper_%.sdc
	$(call headed,#,,$(BY_SDC),$<)

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------

# The hand-off's LEF and Liberty views of both levels, which the sign-off of
# each level compares with the ones that it has just built
VIEW_FILES := $(filter %.lef %.lib,$(PARTITION_HANDOFF) $(TOP_HANDOFF))

views: handoff
	@mkdir -p $(ROOT)/$(VIEWS_FOLDER)
	rm -f $(ROOT)/$(VIEWS_FOLDER)/*.lef $(ROOT)/$(VIEWS_FOLDER)/*.lib
	cp $(VIEW_FILES) $(ROOT)/$(VIEWS_FOLDER)/

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Each level, and the top flat with its four partitions, in each mode at the
# slow and fast corners, aged and unaged. The sign-off corners are the slow
# corner aged, and for hold also the fast corner unaged.
REPORT_CORNERS := slow_aged slow_unaged fast_unaged fast_aged
REPORT_LEVELS  := client_partition demapper flat
REPORT_FILES   := $(foreach level,$(REPORT_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS), \
    $(R)/$(level)/$(mode)_$(corner).rpt)))
REPORT_INPUTS  := $(ROOT)/scripts/timing_reports.tcl $(ROOT)/scripts/timing_session.tcl \
    $(ROOT)/constraints/long_life.sdc $(GRADE) $(AGING)

reports: $(ROOT)/$(TIMING_SUMMARY)

$(ROOT)/$(TIMING_SUMMARY): $(REPORT_FILES) $(ROOT)/scripts/timing_summary.py
	@mkdir -p $(@D)
	cd $(ROOT) && python3 scripts/timing_summary.py --reports $(REPORTS) --out $(TIMING_SUMMARY) $(if $(RUN),--run $(RUN))

# A session's report, its figures for the summary and its log beside it.
# The session fails where sta could not place a node of the parasitics.
define report
$(call run,env LEVEL=$(1) MODE=$(call mode_of,$*) ROLE=$(ROLE_$(call corner_of,$*)) CORNER_NAME=$(call corner_of,$*) \
    LIBS="$(call rel,$(call LIBS_$(1),$(call corner_of,$*)))" $(2) \
    REPORT=$(call rel,$@) SUMMARY=$(call rel,$(@:.rpt=.json)) $(3) scripts/timing_reports.tcl,$(@:.rpt=.log))
@grep "^TIMING REPORT" $(@:.rpt=.log)
@if grep -E "Warning:? 1652|STA-1652" $(@:.rpt=.log) > /dev/null; then \
    echo "FAIL  parasitic nodes not found, see $(@:.rpt=.log)"; rm -f $@; exit 1; \
fi
endef

$(R)/client_partition/%.rpt: $(FP)/final.odb $(HP)/client_partition_slow.spef $(HP)/client_partition_fast.spef \
                             $(ROOT)/constraints/client_partition_$$(call mode_of,$$*).sdc $(REPORT_INPUTS)
	@mkdir -p $(@D)
	$(call report,client_partition,DB=$(call rel,$(FP))/final.odb \
	    SPEF=$(call rel,$(HP))/client_partition_$(KIT_$(call corner_of,$*)).spef,$(SESSION))

$(R)/demapper/%.rpt: $(FT)/final.odb $(HT)/demapper_slow.spef $(HT)/demapper_fast.spef \
                     $(foreach corner,$(REPORT_CORNERS),$(PARTITION_VIEW_$(corner))) \
                     $(ROOT)/constraints/demapper_$$(call mode_of,$$*).sdc $(REPORT_INPUTS)
	@mkdir -p $(@D)
	$(call report,demapper,DB=$(call rel,$(FT))/final.odb \
	    SPEF=$(call rel,$(HT))/demapper_$(KIT_$(call corner_of,$*)).spef,$(SESSION))

# The flat design reads each level's hand-off netlist and parasitics, in
# copies where no instance shares a net's name, so that sta places every node.
NAMES := $(R)/names

$(NAMES)/%.v: $(H)/$$*/$$*.v $(H)/$$*/$$*_slow.spef $(H)/$$*/$$*_fast.spef $(ROOT)/scripts/unique_names.py
	cd $(ROOT) && python3 scripts/unique_names.py --netlist $(call rel,$<) \
	    --spef $(call rel,$(H))/$*/$*_slow.spef $(call rel,$(H))/$*/$*_fast.spef --out $(call rel,$(NAMES))

$(R)/flat/%.rpt: $(NAMES)/client_partition.v $(NAMES)/demapper.v \
                 $(ROOT)/constraints/demapper_$$(call mode_of,$$*).sdc $(REPORT_INPUTS)
	@mkdir -p $(@D)
	$(call report,flat,PARTITION_NETLIST=$(call rel,$(NAMES))/client_partition.v \
	    PARTITION_SPEF=$(call rel,$(NAMES))/client_partition_$(KIT_$(call corner_of,$*)).spef \
	    TOP_NETLIST=$(call rel,$(NAMES))/demapper.v TOP_SPEF=$(call rel,$(NAMES))/demapper_$(KIT_$(call corner_of,$*)).spef,$(STA))

# The partition's view at the fast corner aged, for the top's own sessions
$(R)/views/client_partition_fast_aged.lib: $(FP)/final.odb $(FP)/$(SPEF_fast) $(PARTITION_SDC) $(UNAGED_INPUTS)
	@mkdir -p $(@D)
	$(call run,env LIBS="$(call LIBS_client_partition,fast_aged)" AGING=$(call rel,$(AGING)) \
	    IN=$(call rel,$(FP))/final.odb SPEF=$(call rel,$(FP))/$(SPEF_fast) OUT=$(call rel,$@) \
	    SDC=$(call rel,$(PARTITION_SDC)) ROLE=fast_aged CORNER=$(CORNER_fast) \
	    $(SESSION) flow/tcl/timing_model.tcl,$(@:.lib=.log))
