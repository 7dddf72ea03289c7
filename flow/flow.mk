# ============================================================================
# flow.mk : layout rules per level and stage
# ============================================================================

BUILD         ?= build
SYNTH_OUT     ?= $(BUILD)/synth
PNR           ?= openroad
PNR_THREADS   ?= 4
PNR_HOOKS     ?=
OPENROAD      ?= openroad

# Cores of each sign-off run, and flags such as --record for a run of record
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

# Stage whose timing path-classes-LEVEL sorts by class, and the extraction
# of a routed one
CLASS_STAGE   ?= place_detail
CLASS_SPEF    ?=

# Microns per pixel of the layout pictures
PICTURE_RESOLUTION ?= 0.1

FLOOR_LIB     := $(addprefix flow/lib/,setup.tcl checks.tcl pins.tcl keepouts.tcl scan.tcl \
                 partition_grid.tcl run_floorplan.tcl)
PARTITIONS    := grout_bank grout_engine
LAYOUT_LEVELS := $(PARTITIONS) grout_dir

NETLIST_grout_bank   ?= $(SYNTH_OUT)/grout_bank/synth.v
NETLIST_grout_engine ?= $(SYNTH_OUT)/grout_engine/synth.v
NETLIST_grout_dir    ?= $(SYNTH_OUT)/grout_dir/synth.v
SDC_grout_bank       ?= constraints/grout_bank.func.sdc
SDC_grout_engine     ?= constraints/grout_engine.func.sdc
SDC_grout_dir        ?= constraints/grout_dir.func.sdc

# The engine takes its height from the bank outline, and the top is
# floorplanned with the abstracts of the routed partitions
BANK_DEF  := $(BUILD)/grout_bank/floorplan.def
ABSTRACTS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)
FLOOR_DEPS_grout_bank   :=
FLOOR_DEPS_grout_engine := $(BANK_DEF)
FLOOR_DEPS_grout_dir    := $(ABSTRACTS)

MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
PICTURE_LEFS_grout_bank   := $(MACRO_LEFS)
PICTURE_LEFS_grout_engine :=
PICTURE_LEFS_grout_dir    := $(MACRO_LEFS) $(ABSTRACTS)

# GDS merge: the kit's cells, and the routed partitions inside the top. The
# SRAM models ship no layout, so their cells may stay empty.
PLATFORM      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE    ?= python3
KLAYOUT_TECH  := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS      := $(foreach flavor,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := ^(fakeram|fakeregfile)_
GDS_BLOCKS_grout_bank   :=
GDS_BLOCKS_grout_engine :=
GDS_BLOCKS_grout_dir    := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
TIMING_LIBS_grout_bank   := $(MACRO_LIBS)
TIMING_LIBS_grout_engine :=
TIMING_LIBS_grout_dir    := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).slow.lib)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# run_stage LEVEL STAGE SCRIPT [CORNERS]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) THREADS=$(PNR_THREADS) CORNERS="$(or $(4),slow fast)" \
	PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) \
	NETLIST=$(abspath $(NETLIST_$(1))) SDC=$(abspath $(SDC_$(1))) \
	BANK_DEF=$(abspath $(BANK_DEF)) ABSTRACTS="$(abspath $(ABSTRACTS))" \
	    $(PNR) -no_init -exit flow/lib/$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
	    { rm -f $(BUILD)/$(1)/$(2).odb; grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(2).log | tail -n 20; exit 1; }
	@grep -hE "FLW-00(0[23]|30|4[0-9])|^wns|^tns|^utilization" $(BUILD)/$(1)/logs/$(2).log || true
endef

define layout_level
LEVEL_SDC_$(1) := $(wildcard constraints/$(1).*.sdc constraints/grout_shared.sdc constraints/grout_grade.sdc)

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/floorplan.def &: $(NETLIST_$(1)) $$(LEVEL_SDC_$(1)) \
        $(FLOOR_LIB) $(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl flow/$(1)/bumps.tcl) \
        $(FLOOR_DEPS_$(1))
	$(call run_stage,$(1),floorplan,run_floorplan.tcl)

$(BUILD)/$(1)/place_global.odb $(BUILD)/$(1)/place_global.def &: $(BUILD)/$(1)/floorplan.odb \
        flow/lib/run_place.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/reports.tcl
	$(call run_stage,$(1),place_global,run_place.tcl)

$(BUILD)/$(1)/place_detail.odb $(BUILD)/$(1)/place_detail.def &: $(BUILD)/$(1)/place_global.odb \
        flow/lib/run_detail.tcl flow/lib/keepouts.tcl
	$(call run_stage,$(1),place_detail,run_detail.tcl)

$(BUILD)/$(1)/clock.odb $(BUILD)/$(1)/clock.def &: $(BUILD)/$(1)/place_detail.odb \
        flow/lib/run_clock.tcl flow/lib/gate_copies.tcl flow/$(1)/clock.tcl $(PNR_HOOKS)
	$(call run_stage,$(1),clock,run_clock.tcl)

$(BUILD)/$(1)/route_global.odb: $(BUILD)/$(1)/clock.odb flow/lib/run_route_global.tcl flow/lib/reports.tcl \
        flow/lib/ports.tcl
	$(call run_stage,$(1),route_global,run_route_global.tcl)

$(BUILD)/$(1)/route_detail.odb: $(BUILD)/$(1)/route_global.odb flow/lib/run_route_detail.tcl
	$(call run_stage,$(1),route_detail,run_route_detail.tcl)

# The ECO stage exists only for a level that has an eco.tcl, and the final
# views are then taken from its database
ECO_SCRIPT_$(1)   := $(wildcard flow/$(1)/eco.tcl)
FINAL_SOURCE_$(1) := $$(if $$(ECO_SCRIPT_$(1)),eco,route_detail)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route_detail.odb flow/lib/run_eco.tcl flow/lib/recover_lvt.tcl $$(ECO_SCRIPT_$(1))
	$(call run_stage,$(1),eco,run_eco.tcl)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: \
        $(BUILD)/$(1)/$$(FINAL_SOURCE_$(1)).odb flow/lib/run_final.tcl
	$(call run_stage,$(1),final,run_final.tcl)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/lib/write_gds.py $(GDS_BLOCKS_$(1))
	KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_LEFS="$(abspath $(CELL_LEFS) $(PICTURE_LEFS_$(1)))" \
	GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(abspath $(GDS_BLOCKS_$(1)))" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
	    $(PYTHON_EXE) flow/lib/write_gds.py $$< $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	    { rm -f $$@; tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log

$(BUILD)/$(1)/pictures/%.png: $(BUILD)/$(1)/%.def scripts/picture.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_PNG=$$@ \
	PICTURE_LEFS="$(PICTURE_LEFS_$(1))" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1

.PHONY: floorplan-$(1) place_global-$(1) place-$(1) clock-$(1) pictures-$(1) floorplan-check-$(1)
.PHONY: route-$(1) eco-$(1) final-$(1) gds-$(1) signoff-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place_global-$(1): $(BUILD)/$(1)/place_global.odb
place-$(1): $(BUILD)/$(1)/place_detail.odb
clock-$(1): $(BUILD)/$(1)/clock.odb
route-$(1): $(BUILD)/$(1)/route_detail.odb
eco-$(1): $(BUILD)/$(1)/$$(FINAL_SOURCE_$(1)).odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
pictures-$(1): $(BUILD)/$(1)/pictures/floorplan.png $(BUILD)/$(1)/pictures/place_detail.png \
        $(BUILD)/$(1)/pictures/final.png

# The whole sign-off of one level. The top's run reads the partitions' own
# runs, so the partitions go first.
signoff-$(1): $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# Utilization is judged on the floorplan, keep-outs and chains on the legal
# placement
floorplan-check-$(1): $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/place_detail.def
	LEVEL=$(1) ABSTRACTS="$(abspath $(ABSTRACTS))" CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/$(1)/floorplan.def EXTRA_LEFS="$(PICTURE_LEFS_$(1))" \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	    status=$$$$?; grep -E "^(FAIL|util|channel|aspect|check_)" $(BUILD)/$(1)/logs/check_floorplan.log; test $$$$status -eq 0
	LEVEL=$(1) ABSTRACTS="$(abspath $(ABSTRACTS))" CHECK_STAGE=placed CHECK_DEF=$(BUILD)/$(1)/place_detail.def EXTRA_LEFS="$(PICTURE_LEFS_$(1))" \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_placed.log 2>&1; \
	    status=$$$$?; grep -E "^(FAIL|scan|check_)" $(BUILD)/$(1)/logs/check_placed.log; test $$$$status -eq 0

.PHONY: congestion-$(1)
congestion-$(1): $(BUILD)/$(1)/clock.odb
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) THREADS=$(PNR_THREADS) CORNERS=slow \
	ABSTRACTS="$(abspath $(ABSTRACTS))" \
	    $(PNR) -no_init -exit flow/lib/run_congestion.tcl > $(BUILD)/$(1)/logs/congestion.log 2>&1
	@grep -A12 "GRT-0096" $(BUILD)/$(1)/logs/congestion.log | grep -E "^(M[0-9]|Total)"

.PHONY: path-classes-$(1)
path-classes-$(1): $(BUILD)/$(1)/$(CLASS_STAGE).odb scripts/path_classes.tcl
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) THREADS=$(PNR_THREADS) SDC=$(abspath $(SDC_$(1))) \
	ABSTRACTS="$(abspath $(ABSTRACTS))" CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) \
	CLASS_REPORT=$(abspath $(BUILD)/$(1)/reports/classes.$(CLASS_STAGE).txt) \
	    $(PNR) -no_init -exit scripts/path_classes.tcl > $(BUILD)/$(1)/logs/classes.$(CLASS_STAGE).log 2>&1 || \
	    { tail -n 20 $(BUILD)/$(1)/logs/classes.$(CLASS_STAGE).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/classes.$(CLASS_STAGE).txt

.PHONY: insertion-delay-$(1)
insertion-delay-$(1): $(BUILD)/$(1)/final.def
	LEVEL=$(1) SDC=$(SDC_$(1)) CLOCK_DEF=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/final.spef \
	EXTRA_LEFS="$(PICTURE_LEFS_$(1))" EXTRA_LIBS="$(TIMING_LIBS_$(1))" \
	REPORT=$(BUILD)/$(1)/reports/insertion_delay.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/insertion_delay.tcl > $(BUILD)/$(1)/logs/insertion_delay.log 2>&1 || \
	    { tail -n 5 $(BUILD)/$(1)/logs/insertion_delay.log; exit 1; }
	@cat $(BUILD)/$(1)/reports/insertion_delay.txt
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

# Taken from the routed partition, so that the top balances its tree to the
# latencies of the extracted partition

define abstract_level
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).slow.lib $(BUILD)/$(1)/$(1).fast.lib $(BUILD)/$(1)/$(1).typical.lib &: \
        $(BUILD)/$(1)/final.odb flow/lib/run_abstract.tcl
	$(call run_stage,$(1),abstract_slow,run_abstract.tcl,slow)
	$(call run_stage,$(1),abstract_fast,run_abstract.tcl,fast)
	$(call run_stage,$(1),abstract_typical,run_abstract.tcl,typical)

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_level,$(level))))

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------

.PHONY: place clock route final gds abstract pictures floorplan-check path-classes
place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))
clock: $(foreach level,$(LAYOUT_LEVELS),clock-$(level))
route: $(foreach level,$(LAYOUT_LEVELS),route-$(level))
final: $(foreach level,$(LAYOUT_LEVELS),final-$(level))
gds: $(foreach level,$(LAYOUT_LEVELS),gds-$(level))
abstract: $(foreach level,$(PARTITIONS),abstract-$(level))
pictures: $(foreach level,$(LAYOUT_LEVELS),pictures-$(level))
floorplan-check: $(foreach level,$(LAYOUT_LEVELS),floorplan-check-$(level))
path-classes: $(foreach level,$(LAYOUT_LEVELS),path-classes-$(level))
