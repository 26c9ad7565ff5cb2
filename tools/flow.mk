# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Threads of synthesis and every layout step, fixed so that a build repeats exactly
LAYOUT_THREADS := 8

# Jobs that the checks and simulations may use
THREADS ?= 8
TAPS ?= 11
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# Synthesis into folder $(1)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) --run-record $(1)/run.json \
  tools/synth.tcl $(1) $(LAYOUT_THREADS) $(TAPS) > $(1)/synth.log 2>&1

# OpenROAD-flow-scripts steps $(2) in folder $(1), on the router
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
  WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects $(2)

# A layout script $(1) on the router
run_layout = $(LAYPNR) -no_splash -exit $(1)

# The router's command, for scripts that start sessions of their own
run_layout_command = $(LAYPNR)

# Equivalence reference of the RTL, written to $(1)/ref.v without the scan outputs
equivalence_reference = $(GATESYN) ref --top feq -G TAPS=$(TAPS) --threads $(THREADS) \
  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/ref.findings -o $(1)/ref.v $(RTL) > $(1)/ref.log 2>&1

# Equivalence check in folder $(1), which holds job.yaml and the inputs one folder below
equivalence_check = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > check.log 2>&1

EQUIVALENCE_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Lines where synthesis or the router found nothing that a constraint names
unmatched_constraints = grep -hE "SDC-002|STA-036[3-7]|STA-0138" $(1)
