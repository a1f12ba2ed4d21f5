# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for the main Makefile
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= $(shell nproc)
TOOLS_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
VERILATOR  ?= verilator

export FLOW_HOME

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call SYNTH_CMD,top,files,sdc,netlist). The reference, the stages for the
# equivalence check and the reports are written beside the netlist.
SYNTH_CMD = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
            SYNTH_THREADS=$(NUM_CORES) $(SYNTH) $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(PNR_CMD) script.tcl
PNR_CMD = $(PNR) -exit -no_init -no_splash -threads $(NUM_CORES)

# Options of the layout tool's own, which the flow's scripts take from here
export LAYOUT_HOOKS := $(abspath $(TOOLS_DIR)/hooks)
LAYOUT_HOOK_FILES   := $(wildcard $(TOOLS_DIR)/hooks/*.tcl)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call SIM_CMD,top,files,seed): four-state run, exit 1 on $error
SIM_CMD = $(SIM) sim --timescale 1ns/1ps --top $(1) --seed $(3) $(2)

# $(call SIM_GATE_CMD,top,files,seed): four-state netlist run on the kit's
# cell models, with their timing off
SIM_GATE_CMD = $(SIM) sim -nospecify --timescale 1ns/1ps --top $(1) --seed $(3) $(2)

# $(SIM_ACTIVITY) top scope from_ps saif files...: netlist run that writes
# the switching activity of one scope from a given time on
SIM_ACTIVITY = $(TOOLS_DIR)/sim_activity.sh

# $(call VERILATE_CMD,top,files,folder): the testbench build of sign-off
VERILATE_CMD = $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps \
               --top-module $(1) -Mdir $(3) -o $(1) $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_LIBS = $(foreach flavour,RVT LVT SLVT, \
               $(foreach group,INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                               SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                               AO_$(flavour)_SS_nldm_211120.lib.gz \
                               OA_$(flavour)_SS_nldm_211120.lib.gz \
                               SEQ_$(flavour)_SS_nldm_220123.lib, \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# $(call EQUIV_JOB,folder,top,synthesis folder,clocks) copies the inputs one
# folder below the job, because eqcheck refuses inputs beside it and paths
# through a symbolic link. With several clocks crossings go unchecked.
define EQUIV_JOB
rm -rf $(1)/in && mkdir -p $(1)/in
cp $(3)/$(2).ref.v $(3)/$(2).ref.v.boxes $(3)/$(2).synth.v $(1)/in/
cp -r $(3)/stages $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(2).ref.v', 'in/$(2).ref.v.boxes']" \
  "  - ['in/$(2).synth.v', 'in/$(2).ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(strip $(4)))]" \
  "clock_gates: as_enables" \
  $(if $(word 2,$(4)),"control_rule: off") \
  "hints: ['in/stages']" \
  "budget_wall_s: 3600" \
  "threads: $(NUM_CORES)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  > $(1)/job.yaml
endef

empty :=
space := $(empty) $(empty)
comma := ,

# $(call EQUIV_CMD,folder): runs the job there; only exit 0 is a pass
EQUIV_CMD = cd $(1) && cd -P . && $(EQUIV) --config job.yaml

# $(call EQUIV_SCAN_JOB,folder,top,netlist,files,clocks,synthesis folder)
# compares a netlist with stitched chains against the RTL in functional mode:
# scan_en is held low and scan_out, which only the netlist drives, is taken
# off both sides. The synthesis stages serve as hints, since layout keeps the
# register names; without them the search ran past four minutes.
define EQUIV_SCAN_JOB
rm -rf $(1)/in && mkdir -p $(1)/in
cp -r $(6)/stages $(1)/in/stages
$(SYNTH) ref --top $(2) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  -o $(1)/in/$(2).ref.v $(4) > $(1)/ref.log 2>&1
sed -e '/^module $(2)/,/);/{/^ *scan_out,$$/d;s/^\( *\)scan_out);/\1);/}' \
    -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(3) > $(1)/in/$(2).net.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(2).ref.v', 'in/$(2).ref.v.boxes']" \
  "  - ['in/$(2).net.v', 'in/$(2).ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
  "clock_gates: as_enables" \
  $(if $(word 2,$(5)),"control_rule: off") \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 3600" \
  "threads: $(NUM_CORES)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  > $(1)/job.yaml
endef
