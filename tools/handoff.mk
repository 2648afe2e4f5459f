# Hand-off views for chip integration, under build/handoff

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF := build/signoff-run
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_LEVELS := upam_part upam_top
HANDOFF_FLOW := flow/handoff.tcl flow/setup.tcl
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# The block's layout and its sign-off run, which an ECO's call may name
HANDOFF_TOP_BUILD ?= build/upam_top
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_BUILD)/11_finish.odb
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/upam_top
HANDOFF_TOP_CONFIG ?= signoff/upam_top.common.toml

# TopMetal2 and its via belong to the chip
HANDOFF_CHIP_LAYERS := TopVia2 TopMetal2

# Library files of each corner
handoff_cell_corner_slow := slow_1p08V_125C
handoff_cell_corner_typ := typ_1p20V_25C
handoff_cell_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C
handoff_libraries = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(handoff_cell_corner_$(1)).lib \
    $(KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_$(handoff_sram_corner_$(1)).lib

# The kit's reference extraction rules are nominal only. Each corner's wires
# take the nominal extraction with its capacitance scaled, as sign-off does
# (the spread of the kit's other rule sets).
handoff_c_scale_slow := 1.12
handoff_c_scale_typ := 1
handoff_c_scale_fast := 0.88

HANDOFF_VIEWS := $(HANDOFF)/upam_top.gds $(HANDOFF)/upam_top.lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF)/upam_top_%.lib) \
    $(HANDOFF)/upam_part.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/upam_part_%.lib) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pwr.v \
        $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/$(level)_%.spef) $(HANDOFF_MODES:%=$(HANDOFF)/sdc/$(level)_%.sdc)) \
    $(HANDOFF)/ir/taps.tsv

# Inputs from the flow and sign-off; a test against finished builds passes
# them to make with -o
HANDOFF_INPUTS := $(HANDOFF_TOP_DB) build/upam_part/11_finish.odb $(HANDOFF_TOP_BUILD)/final.gds \
    build/upam_part/upam_part.lef $(HANDOFF_CORNERS:%=build/upam_part/upam_part_%.lib) \
    $(HANDOFF_SIGNOFF)/upam_part/report.json $(HANDOFF_TOP_SIGNOFF)/report.json

.PHONY: handoff handoff-readback-fail handoff-inputs

handoff: $(HANDOFF)/readback.log handoff-readback-fail
	tail -n 1 $<

handoff-inputs:
	@echo $(HANDOFF_INPUTS)

# Router session of one view; $(1) level, $(2) log name, then the
# session's own variables
handoff_run = mkdir -p $(HANDOFF_WORK) $(@D); \
    LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(3) \
    $(TIME) -o $(HANDOFF_WORK)/$(2).time $(call pnr_run,flow/handoff.tcl,$(HANDOFF_WORK)/$(2).log) > /dev/null \
    || { tail -n 30 $(HANDOFF_WORK)/$(2).log; exit 1; }

# Layout
$(HANDOFF)/upam_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# Abstract, with supply pins at the taps that sign-off feeds the block from
$(HANDOFF_WORK)/taps.txt: $(HANDOFF_TOP_CONFIG) scripts/handoff_taps.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_taps.py $< > $@

$(HANDOFF)/upam_top.lef: $(HANDOFF_TOP_DB) $(HANDOFF_WORK)/taps.txt $(HANDOFF_FLOW) flow/upam_top.tcl
	$(call handoff_run,upam_top,upam_top_lef,VIEW=lef IN_DB=$< TAPS=$(HANDOFF_WORK)/taps.txt OUT_VIEW=$@)
	test -s $@

# Wires of each corner
$(HANDOFF)/spef/upam_top_%.spef: $(HANDOFF_TOP_DB) scripts/handoff_spef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_spef.py $(HANDOFF_TOP_BUILD)/final.spef $@ --scale $(handoff_c_scale_$*) \
	    --note "derived from $(HANDOFF_TOP_BUILD)/final.spef (nominal rules) by scripts/handoff_spef.py, capacitance x $(handoff_c_scale_$*) for the $* corner"

$(HANDOFF)/spef/upam_part_%.spef: build/upam_part/11_finish.odb scripts/handoff_spef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_spef.py build/upam_part/final.spef $@ --scale $(handoff_c_scale_$*) \
	    --note "derived from build/upam_part/final.spef (nominal rules) by scripts/handoff_spef.py, capacitance x $(handoff_c_scale_$*) for the $* corner"

# Timing model of each corner, on that corner's wires, with the partition's
# own model of the corner
$(HANDOFF)/upam_top_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF)/spef/upam_top_%.spef build/upam_part/upam_part_%.lib \
        constraints/upam_top.sdc $(HANDOFF_FLOW) flow/upam_top.tcl
	$(call handoff_run,upam_top,upam_top_$*,VIEW=$* IN_DB=$< IN_SPEF=$(HANDOFF)/spef/upam_top_$*.spef \
	    SDC=constraints/upam_top.sdc OUT_VIEW=$@ LIBERTY="$(call handoff_libraries,$*) build/upam_part/upam_part_$*.lib")
	test -s $@

# Constraints of each mode, as the router reads them after the nominal wires
$(HANDOFF)/sdc/upam_top_%.sdc: $(HANDOFF_TOP_DB) constraints/upam_top.sdc $(HANDOFF_FLOW) flow/upam_top.tcl \
        build/upam_part/upam_part_slow.lib
	mkdir -p $(@D)
	$(call handoff_run,upam_top,upam_top_$*,VIEW=sdc MODE=$* IN_DB=$< IN_SPEF=$(HANDOFF_TOP_BUILD)/final.spef \
	    SDC=constraints/upam_top.sdc OUT_VIEW=$@ LIBERTY="$(call handoff_libraries,slow) build/upam_part/upam_part_slow.lib")
	test -s $@

$(HANDOFF)/sdc/upam_part_%.sdc: build/upam_part/11_finish.odb constraints/upam_part.sdc $(HANDOFF_FLOW) flow/upam_part.tcl
	mkdir -p $(@D)
	$(call handoff_run,upam_part,upam_part_$*,VIEW=sdc MODE=$* IN_DB=$< IN_SPEF=build/upam_part/final.spef \
	    SDC=constraints/upam_part.sdc OUT_VIEW=$@ LIBERTY="$(call handoff_libraries,slow)")
	test -s $@

# Netlists, and the partition's own views that the block's netlist refers to
$(HANDOFF)/netlist/upam_top%: $(HANDOFF_TOP_DB)
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/final$* $@

$(HANDOFF)/netlist/upam_part%: build/upam_part/11_finish.odb
	mkdir -p $(@D)
	cp build/upam_part/final$* $@

$(HANDOFF)/upam_part.lef: build/upam_part/upam_part.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/upam_part_%.lib: build/upam_part/upam_part_%.lib
	mkdir -p $(@D)
	cp $< $@

# The IR results come from the sign-off run of this layout, which
# 'make signoff' makes; a missing or older run stops the hand-off
$(HANDOFF_SIGNOFF)/upam_part/report.json: build/upam_part/final.gds build/upam_part/upam_part.lef \
        $(HANDOFF_CORNERS:%=build/upam_part/upam_part_%.lib)
	@echo "no sign-off run of upam_part on this layout in $(@D): run 'make signoff' first"; exit 1

$(HANDOFF_TOP_SIGNOFF)/report.json: $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_SIGNOFF)/upam_part/report.json
	@echo "no sign-off run of upam_top on this layout in $(@D): run 'make signoff' first"; exit 1

# Virus activity and IR results of the block: drop per rail, maps, current
# per tap. The partition's drop adds to the block's.
HANDOFF_IR_RUN := $(HANDOFF_TOP_SIGNOFF)

$(HANDOFF)/ir/taps.tsv: $(HANDOFF_IR_RUN)/report.json build/upam_part/upam_part.lef scripts/handoff_ir.py scripts/drop_map.py
	rm -rf $(@D)
	mkdir -p $(@D)/upam_part
	cp $(HANDOFF_IR_RUN)/activity/activity.tcl $(@D)/virus_activity.tcl
	cp $(HANDOFF_IR_RUN)/activity/run.log $(@D)/virus_run.log
	cp $(HANDOFF_IR_RUN)/power/instances.tsv $(@D)/virus_power.tsv
	for net in VDD VSS; do \
	    cp $(HANDOFF_IR_RUN)/ir/$$net.log $(HANDOFF_IR_RUN)/ir/$$net.voltage.csv $(HANDOFF_IR_RUN)/ir/$$net.current.csv $(@D)/; \
	    cp $(HANDOFF_SIGNOFF)/upam_part/ir/$$net.log $(@D)/upam_part/; \
	    $(PYTHON) scripts/drop_map.py $(@D)/$$net.voltage.csv --net $${net,,} --def $(HANDOFF_IR_RUN)/layout/final.def \
	        -o $(@D)/$$net.drop.png > $(@D)/$$net.drop.txt; \
	done
	$(PYTHON) scripts/handoff_ir.py $(HANDOFF_IR_RUN)/ir --def $(HANDOFF_IR_RUN)/layout/final.def \
	    --block-lef build/upam_part/upam_part.lef --level upam_part=$(HANDOFF_SIGNOFF)/upam_part/ir \
	    --report $< --taps $@.part > $(@D)/summary.txt
	mv $@.part $@
	cat $(@D)/summary.txt

# Readback
# One session a step, each step run even when one before it fails. Timing
# pairs each corner with one mode, so that every wire and constraint file
# is read once.
HANDOFF_TIMING_RUNS := slow:func typ:bist fast:shift
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(KIT)/sg13g2_sram/lef/$(HANDOFF_SRAM).lef
handoff_part_lef_upam_top = $(HANDOFF)/upam_part.lef
handoff_part_lib_upam_top = $(HANDOFF)/upam_part_$(1).lib
handoff_pins_upam_top := PINS=$(HANDOFF_WORK)/pins.tsv

# One step: $(1) name, $(2) command; its lines go to the log with its time
handoff_step = start=$$(date +%s.%N); \
    $(2) > $(HANDOFF_WORK)/readback_$(1).log 2>&1 || status=1; \
    grep -E "^(read |  |FAIL|READBACK)" $(HANDOFF_WORK)/readback_$(1).log >> $(HANDOFF_WORK)/readback.log || status=1; \
    awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "($(1): %.1f s)\n", end - start }' >> $(HANDOFF_WORK)/readback.log;

define handoff_readback
status=0; \
: > $(HANDOFF_WORK)/readback.log; \
$(call handoff_step,views,STEP=views TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef LEF=$(HANDOFF)/upam_top.lef CELL=upam_top \
    TAPS=$(HANDOFF_WORK)/taps.txt CHIP_LAYERS="$(HANDOFF_CHIP_LAYERS)" PINS_OUT=$(HANDOFF_WORK)/pins.tsv \
    LIBERTY="$(1)" openroad -exit -no_init -no_splash -threads $(THREADS) scripts/handoff_readback.tcl) \
$(call handoff_step,gds,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/upam_top.gds $(HANDOFF)/upam_top.lef --cell upam_top \
    --technology $(HANDOFF_PLATFORM)/sg13g2.lyt --chip-layers $(HANDOFF_CHIP_LAYERS)) \
$(foreach level,$(HANDOFF_LEVELS), \
    $(call handoff_step,netlist_$(level),STEP=netlists LEFS="$(HANDOFF_LEFS) $(handoff_part_lef_$(level))" \
        NETLIST=$(HANDOFF)/netlist/$(level).pwr.v CELL=$(level) \
        openroad -exit -no_init -no_splash -threads $(THREADS) scripts/handoff_readback.tcl) \
    $(foreach run,$(HANDOFF_TIMING_RUNS), \
        $(call handoff_step,timing_$(level)_$(subst :,_,$(run)),STEP=timing CELL=$(level) \
            CORNER=$(word 1,$(subst :, ,$(run))) MODE=$(word 2,$(subst :, ,$(run))) \
            LIBERTY="$(call handoff_libraries,$(word 1,$(subst :, ,$(run)))) $(call handoff_part_lib_$(level),$(word 1,$(subst :, ,$(run))))" \
            NETLIST=$(HANDOFF)/netlist/$(level).v SPEF=$(HANDOFF)/spef/$(level)_$(word 1,$(subst :, ,$(run))).spef \
            SDC=$(HANDOFF)/sdc/$(level)_$(word 2,$(subst :, ,$(run))).sdc $(handoff_pins_$(level)) \
            sta -no_init -no_splash -exit scripts/handoff_readback.tcl))) \
for file in $$(cd $(HANDOFF) && find . -path ./work -prune -o -type f -print | sed 's|^\./||' | sort); do \
    grep -q "^read $(HANDOFF)/$$file$$" $(HANDOFF_WORK)/readback.log || echo "not read: $$file" >> $(HANDOFF_WORK)/readback.log; \
done; \
failed=$$(grep -c "^READBACK FAIL" $(HANDOFF_WORK)/readback.log || true); \
passed=$$(grep -c "^READBACK PASS" $(HANDOFF_WORK)/readback.log || true); \
if [ $$status -eq 0 ] && [ $$failed -eq 0 ]; then \
    echo "READBACK PASS: $$passed steps" >> $(HANDOFF_WORK)/readback.log; \
else \
    echo "READBACK FAIL: $$failed of $$((passed + failed)) steps failed" >> $(HANDOFF_WORK)/readback.log; \
fi; \
cat $(HANDOFF_WORK)/readback.log; \
[ $$status -eq 0 ] && [ $$failed -eq 0 ]
endef

$(HANDOFF)/readback.log: $(HANDOFF_VIEWS) scripts/handoff_readback.tcl scripts/handoff_gds.py
	rm -f $@
	@$(call handoff_readback,$(HANDOFF_CORNERS:%=$(HANDOFF)/upam_top_%.lib))
	cp $(HANDOFF_WORK)/readback.log $@

# The readback must refuse a timing model cut off halfway and an abstract
# with a supply pin on TopMetal2
handoff-readback-fail: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_WORK)/fail
	tests/cases/handoff/cut_in_half.sh $(HANDOFF)/upam_top_typ.lib $(HANDOFF_WORK)/fail/upam_top_typ.lib
	! STEP=views TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef LEF=$(HANDOFF)/upam_top.lef CELL=upam_top \
	    TAPS=$(HANDOFF_WORK)/taps.txt CHIP_LAYERS="$(HANDOFF_CHIP_LAYERS)" PINS_OUT=$(HANDOFF_WORK)/fail/pins.tsv \
	    LIBERTY="$(HANDOFF)/upam_top_slow.lib $(HANDOFF_WORK)/fail/upam_top_typ.lib $(HANDOFF)/upam_top_fast.lib" \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/handoff_readback.tcl > $(HANDOFF_WORK)/fail/cut_liberty.log 2>&1
	grep -E "^(FAIL|READBACK)" $(HANDOFF_WORK)/fail/cut_liberty.log
	sed -f tests/cases/handoff/supply_on_topmetal2.sed $(HANDOFF)/upam_top.lef > $(HANDOFF_WORK)/fail/upam_top.lef
	! STEP=views TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef LEF=$(HANDOFF_WORK)/fail/upam_top.lef CELL=upam_top \
	    TAPS=$(HANDOFF_WORK)/taps.txt CHIP_LAYERS="$(HANDOFF_CHIP_LAYERS)" PINS_OUT=$(HANDOFF_WORK)/fail/pins.tsv \
	    LIBERTY="$(HANDOFF_CORNERS:%=$(HANDOFF)/upam_top_%.lib)" \
	    openroad -exit -no_init -no_splash -threads $(THREADS) scripts/handoff_readback.tcl > $(HANDOFF_WORK)/fail/topmetal2.log 2>&1
	grep -E "^(FAIL|READBACK)" $(HANDOFF_WORK)/fail/topmetal2.log
	echo "PASS: the readback refused both bad views"

