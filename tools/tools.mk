# ==============================================================================
# tools.mk    Commands of the synthesis, layout and equivalence tools
# ==============================================================================

SYNTHESIS_EXE   := gatesyn
LAYOUT_EXE      := /usr/local/bin/laypnr
SIMULATOR_EXE   := poppy
EQUIVALENCE_EXE := eqcheck

# Printed versions, part of every stage's stamp
TOOL_VERSIONS = $(shell $(SYNTHESIS_EXE) --version; $(LAYOUT_EXE) -version; $(EQUIVALENCE_EXE) --version)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,NETLIST,STAGES_DIR,REPORT_DIR,LOG)
SYNTHESIS_SCRIPT := $(DUC_ROOT)/tools/synth.tcl
synthesize = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1

# Warnings that stop the build: a constraint that failed or matched nothing
SYNTHESIS_SDC_FAULTS := SDC-002

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stock flow runs with the layout tool in place of OpenROAD
LAYOUT_FLOW_EXE := $(LAYOUT_EXE)
include $(DUC_ROOT)/tools/layout_flow.mk

# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_EXE) -exit -no_splash $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# $(call equivalence_reference,REFERENCE,FILES)
equivalence_reference = $(SYNTHESIS_EXE) ref --top duc --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
    --remove-port scan_out --findings $(1).found -o $(1) $(2)

# $(call equivalence_job,JOB,REFERENCE,NETLIST,STAGES_DIR,REPORT): paths relative to the job's folder.
# Both resets are held for four cycles, so that the netlist starts from the
# states the RTL can reach. An x that the reference's findings name may take
# any value (golden_x dont_care), as the reference writer asks; without such
# a finding every x must agree. Keys that the hints ask for (clock gates of
# the grade's synthesis) are added.
define equivalence_job
{ \
  echo "input_paths:"; \
  echo "  - ['$(2)', '$(2).boxes']"; \
  echo "  - ['$(3)', '$(2).boxes']"; \
  echo "verilog_design1_top: 'duc'"; \
  echo "verilog_design2_top: 'duc'"; \
  echo "liberty_files: ['$(SLOW_CELL_LIB)', '$(SLOW_SRAM_LIB)']"; \
  echo "mode: replace"; \
  echo "reset: {pix_rst_n: 0, ring_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2).found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk_pix', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['$(4)']"; \
  sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$$/\1: \2/p' $(4)/hints.lec; \
  echo "report_json: '$(5)'"; \
  echo "budget_wall_s: 1800"; \
} > $(1)
endef

# $(call equivalence_check,JOB,LOG); only exit 0 is a proof
equivalence_check = $(EQUIVALENCE_EXE) --config $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Both run in four states and end with a non-zero exit on $error, $fatal or a
# failed assertion.
# $(call simulate_rtl,FILE_LIST,TOP,SEED,THREADS)
simulate_rtl = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4)

# The cells' specify blocks are left out, so the netlist runs with zero
# delays from unknown flops.
# $(call simulate_netlist,FILE_LIST,TOP,SEED,THREADS)
simulate_netlist = $(SIMULATOR_EXE) sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4)

# ------------------------------------------------------------------------------
# Presence
# ------------------------------------------------------------------------------

# Each tool must answer with its version, or the build stops here
tools_check = $(SYNTHESIS_EXE) --version && $(LAYOUT_EXE) -version && $(SIMULATOR_EXE) --version && $(EQUIVALENCE_EXE) --version
