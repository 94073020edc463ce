# COMMANDS
# Synthesis, layout and equivalence each run on 4 threads to share the machine.
SYNTH := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads 4
SIM := poppy
EQUIV := eqcheck

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach flavour,LVT SLVT,\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_2*.lib))
BANK_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# $(call synth_run,OUT_DIR,SDC,RTL_FILES)
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# Sourced by the route stage before it estimates the global routes' parasitics.
export ROUTE_ESTIMATES := tools/route_estimates.tcl

# laypnr's hold repair also pads ends that meet the margin narrowly, to keep slack in hand. The
# option stops that, so that only the ends that miss the margin get hold cells.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1)

# $(call reference_run,OUT_FILE,RTL_FILES): the RTL as reference, without the scan outputs
reference_run = $(SYNTH) ref --top projector $(addprefix --lib ,$(SS_LIBS) $(BANK_LIB)) \
  --remove-port scan_out -o $(1) $(2)

# $(call equiv_run,WORK_DIR,REFERENCE,NETLIST,STAGES)
equiv_run = tclsh tools/equiv.tcl $(1) $(2) $(3) $(4) $(SS_LIBS) $(BANK_LIB)

# $(call equiv_reject_run,WORK_DIR,REFERENCE,NETLIST,STAGES): passes only on a difference found
equiv_reject_run = tclsh tools/equiv.tcl -reject $(1) $(2) $(3) $(4) $(SS_LIBS) $(BANK_LIB)

# $(call sim_run,TOP,FILE_LIST): four-state simulation, exit 1 on $error
sim_run = $(SIM) sim --threads 4 -nospecify --top $(1) -f $(2)
