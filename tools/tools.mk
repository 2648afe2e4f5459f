# Team tools and the options that the Makefile runs them with

# Synthesis at the slow corner, one level a run (tools/synth.tcl)
SYNTH := gatesyn
synth_run = $(SYNTH) tools/synth.tcl

# RTL lint under the chip rules of synthesis; $(1) top, $(2) sources
synth_lint = $(SYNTH) lint --rules chip --empty-blackboxes --ours tools/lint_cells.v --top $(1) -I rtl/common -D UPAM_LANES=$(LANES) $(2)

# Place and route, one stage script a run; $(1) script, $(2) log
PNR := laypnr
PNR_SETTINGS := tools/pnr_settings.tcl
pnr_run = env PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Synthesis run from the root of a copy of the tree
synth_run_copy = $(SYNTH) $(CURDIR)/tools/synth.tcl
