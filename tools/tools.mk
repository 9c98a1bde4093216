# Command lines of synthesis, layout, simulation and equivalence checking

THREADS := 8

# Versions go into the content stamps, so a new tool reruns its stages.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Synthesis of level $1 from file list $2 under SDC $3 into folder $4, with
# SLVT held to $5 percent of the cells
SYNTH = gatesyn --run-record $4/run.json tools/synth.tcl $1 $2 $3 $4 $5

# One layout stage; the script follows. The hook holds the settings and
# options that only laypnr has, which the stage scripts call by name.
LAYOUT_HOOK := tools/layout_hook.tcl
PNR_RUN = LAYOUT_HOOK=$(LAYOUT_HOOK) laypnr -exit -no_splash -threads $(THREADS)

# A session that only reads a built database and writes views or a netlist
# from it; the script follows
VIEW_THREADS := 4
PNR_VIEW = laypnr -exit -no_splash -threads $(VIEW_THREADS)

# Four-state simulation for the bench's scripts, with the sources, top and
# plusargs to follow
export FOUR_STATE_SIM := poppy sim --seed 1

# Equivalence
# The reference and the job read the same slow-corner libraries as synthesis.
NLDM := /opt/orfs/flow/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS_qos_channel := $(NLDM)/fakeregfile_128x64.lib
MACRO_LIBS_trencin_qos := $(NLDM)/fakeregfile_32x46.lib $(NLDM)/fakeregfile_64x64.lib
BLACKBOXES_trencin_qos := qos_channel
CLOCKS_qos_channel := clk
CLOCKS_trencin_qos := clk, ctrl_clk

# Job for level $1. The proof starts from the reset, which the partition
# holds for four ticks of clk. Under two clocks eqcheck applies it at once.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: $1
verilog_design2_top: $1
liberty_files: [$(subst $() ,$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS_$1)))]
mode: reset
reset: {rst_n: 0$(if $(filter trencin_qos,$1),$(comma) ctrl_rst_n: 0)}
reset_cycles: 4
$(if $2,constants: {scan_en: 0$(comma) test_mode: 0})
golden_x: dont_care
coarse_cells: true
clock: [$(CLOCKS_$1)]
$(if $(filter trencin_qos,$1),control_rule: off)
hints: [in/stages]
budget_wall_s: 3600
threads: 4
report_json: report.json
log_file: eqcheck.log
endef
comma := ,

# Proof of level $1's netlist in folder $2 against its RTL in file list $3,
# in folder $4. eqcheck refuses paths through links and inputs beside its
# job, so it runs in the real folder with its inputs one level down.
define EQUIV
$(file >$4.yaml,$(call EQUIV_JOB,$1))
rm -rf $4
mkdir -p $4/in
gatesyn ref --top $1 $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS_$1)) $(addprefix --blackbox ,$(BLACKBOXES_$1)) --findings $4/in/ref.findings -o $4/in/ref.v -f $3
cp $2/netlist.v $4/in/netlist.v
cp -r $2/stages $4/in/stages
mv $4.yaml $4/job.yaml
cd $$(realpath $4) && eqcheck --config job.yaml
endef

# Scan shift simulation
# Cell models without delays from the slow-corner Liberty, written to $1.
# Liberty gives the clock gate no function, so its model is in sim/cells.
CELL_MODELS = gatesyn models $(addprefix --lib ,$(CELL_LIBS)) -o $1

# Four-state simulation of the scan harness; the file list and top follow.
SCAN_SIM := poppy sim --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4

# Equivalence of a routed netlist
# As EQUIV, for the netlist file $2, with synthesis's stages from folder $5
# as hints and scan held off. The scan outputs come off the reference and off
# a copy of the netlist, which also drops the tap cells, since no Liberty file
# has them. With $6, the proof must end with that exit code instead of 0.
define EQUIV_ROUTED
$(file >$4.yaml,$(call EQUIV_JOB,$1,scan held))
rm -rf $4
mkdir -p $4/in
gatesyn ref --top $1 $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS_$1)) $(addprefix --blackbox ,$(BLACKBOXES_$1)) --remove-port scan_out --findings $4/in/ref.findings -o $4/in/ref.v -f $3
$(call NETLIST_TRIM,$2,$4/in/netlist.v)
cp -r $5/stages $4/in/stages
mv $4.yaml $4/job.yaml
cd $$(realpath $4) && eqcheck --config job.yaml$(if $6,; [ $$? -eq $6 ] && echo "the proof ended with exit code $6$(comma) as it should")
endef

NETLIST_TRIM = awk '/^ *TAPCELL_ASAP7_75t_R [^ ]* \(\);$$/ { next } \
  !done && /^ *scan_out,$$/ { removed++; next } \
  !done && /^ *scan_out\);$$/ { sub(/,$$/, ");", held); removed++; done = 1; next } \
  /\);$$/ { done = 1 } \
  /^ *output (\[[0-9]+:0\] )?scan_out;$$/ { sub(/output/, "wire"); declared++ } \
  { if (NR > 1) print held; held = $$0 } \
  END { print held; if (removed != 1 || declared != 1) { print "no scan_out port to take off" > "/dev/stderr"; exit 1 } }' $1 > $2

# Four-state simulations of the reset, from the RTL, and of the BIST, from the
# routed netlists; the file list, top and plusargs follow.
RESET_SIM := poppy sim --seed 1 --threads 4 --build-threads 4
BIST_SIM := poppy sim --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4
