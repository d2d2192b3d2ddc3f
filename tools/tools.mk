# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
VIEW_TOOL := openroad
EXTRACT_TOOL := openroad

TOOLS_DIR := tools

# THREADS
# Fixed, so that the two levels and other jobs can share the machine.
SYNTH_THREADS := 6
PNR_THREADS := 6
# The top's layout steps run beside the tile's on four threads of their own.
TOP_PNR_THREADS := 4
EQUIV_THREADS := 6

# SYNTHESIS
# The price put on the leakier twin of a cell keeps SLVT to the paths that need it
# (0.15 gave 16% of the cells on a trial tile; the default 0.04 gave 30%).
SYNTH_LEAK_PRICE := 0.15

# Signoff's port budget helper lies outside the project, where the SDC reader must be let in.
SYNTH_SDC_DIRS := /opt/signoff

# $(call synthesize,top,rtl files,black boxes,kept modules,sdc,parameters,netlist,stage folder,report folder[,defines])
synthesize = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl -top $(1) -rtl "$(2)" -blackbox "$(3)" -keep "$(4)" \
  -sdc $(5) -sdc_dir "$(SYNTH_SDC_DIRS)" -parameter "$(6)" \
  -lib "$(LIB_FILES)" -dont_use "$(DONT_USE)" -leak_price $(SYNTH_LEAK_PRICE) \
  -threads $(SYNTH_THREADS) -out $(7) -stages $(8) -reports $(9)$(if $(10), -define "$(10)")

# LAYOUT
# The router's own settings, which every layout step applies after reading its design.
LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl
# The routed stages take their parasitics from the open extractor, which sign-off runs too.
EXTRACT_COMMAND := $(EXTRACT_TOOL) -exit -no_splash -threads 2
# $(call pnr,script,log)
pnr = LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACT_TOOL="$(EXTRACT_COMMAND)" $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1)
# $(call pnr_threads,script,log,threads)
pnr_threads = LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACT_TOOL="$(EXTRACT_COMMAND)" $(PNR_TOOL) -exit -no_splash -threads $(3) -log $(2) $(1)

# PICTURES
# $(call view,script,log); the viewer reads DEF, since it can't read the router's databases.
view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash -log $(2) $(1)

# EQUIVALENCE
# A proof that runs past the budget ends with exit 2, no answer, which fails.
EQUIV_BUDGET_S := 1800

EQUIV_JOB_SCRIPT := $(TOOLS_DIR)/eqcheck/job.tcl
# $(call equiv_job,top,rtl files,parameters,netlist,stage folder,work folder,removed outputs,held inputs)
equiv_job = tclsh $(EQUIV_JOB_SCRIPT) -top $(1) -rtl "$(2)" -parameter "$(3)" \
  -netlist $(4) -stages $(5) -work $(6) -remove "$(7)" -hold "$(8)" \
  -lib "$(LIB_FILES)" -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S)
# $(call equiv,work folder)
equiv = (cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml)
