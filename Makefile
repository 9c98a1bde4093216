# Trencin-QOS build: synthesis and layout of both levels, model, bench and CI

include tools/tools.mk
-include model/model.mk

.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := qos_channel trencin_qos
LEVEL ?= qos_channel
STAGES := 1_floorplan 2_pdn 3_scan 4_place
ROUTE_STAGES := 5_cts 6_route 7_eco 8_final
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
SLVT_LIMIT := 35
FILE_LIST := rtl/files.f

.DEFAULT_GOAL := synth
.PHONY: synth place route final equiv images signoff bench bench-four-state designs ci
.PHONY: $(foreach level,$(LEVELS),synth-$(level) place-$(level) route-$(level) final-$(level) equiv-$(level) images-$(level) signoff-$(level))

synth: synth-$(LEVEL)
place: place-$(LEVEL)
route: route-$(LEVEL)
final: final-$(LEVEL)
equiv: equiv-$(LEVEL)
images: images-$(LEVEL)
signoff: signoff-$(LEVEL)

# Content stamps
# A stamp holds the hash of its input files and of the words given. It is
# rewritten only when that hash changes, so a stage reruns when the content
# of its inputs changes, not their dates. An input that is missing comes
# back beside the stamp, and make stops at it for want of a rule.
stamp = $(shell mkdir -p $(dir $1) && \
  sum=$$( { printf '%s\n' '$3'; cat $2 2>/dev/null; } | sha256sum | cut -c1-64) && \
  if [ "$$(cat $1 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $1; fi; \
  echo $1; for file in $2; do [ -e "$$file" ] || echo "$$file"; done)

# A command with its output in a log, whose end is shown if it fails
logged = $1 > $2 2>&1 || { tail -n 40 $2; echo "failed: see $2"; exit 1; }

# Synthesis
RTL_FILES := $(FILE_LIST) $(wildcard rtl/*.sv rtl/*.svh)

define synth_rules
synth_stamp_$1 := $$(call stamp,build/$1/stamps/synth,$(RTL_FILES) constraints/$1/flow.sdc /opt/signoff/sdc.tcl tools/synth.tcl,$(GATESYN_VERSION) $$(call SYNTH,$1,$(FILE_LIST),constraints/$1/flow.sdc,build/$1/synth,$(SLVT_LIMIT)))

build/$1/synth/netlist.v: $$(synth_stamp_$1)
	rm -rf build/$1/synth
	mkdir -p build/$1/synth
	$$(call logged,$$(call SYNTH,$1,$(FILE_LIST),constraints/$1/flow.sdc,build/$1/synth,$(SLVT_LIMIT)),build/$1/synth/synth.log)
	cat build/$1/synth/vt.txt build/$1/synth/flops.txt

synth-$1: build/$1/synth/netlist.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout stages
# Each stage reads the database of the one before it and writes its own
# database and DEF. The environment tells the stage script where things are.
pnr_env = LEVEL=$1 BUILD=build/$1 PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SDC=constraints/$1/flow.sdc NETLIST=build/$1/synth/netlist.v

# Shared scripts and each level's settings: every file of the level's
# folder but the numbered stage scripts
flow_common = $(wildcard flow/common/*.tcl) $(filter-out flow/$1/[0-9]_%,$(wildcard flow/$1/*.tcl))

# level, stage, what the stage reads from earlier steps
define stage_rule
stage_stamp_$1_$2 := $$(call stamp,build/$1/stamps/$2,flow/$1/$2.tcl $$(call flow_common,$1) constraints/$1/flow.sdc /opt/signoff/sdc.tcl,$(LAYPNR_VERSION) $$(call pnr_env,$1) $(PNR_RUN))

build/$1/$2.odb build/$1/$2.def &: $3 $$(stage_stamp_$1_$2)
	mkdir -p build/$1/logs
	$$(call logged,$$(call pnr_env,$1) $$(PNR_RUN) flow/$1/$2.tcl,build/$1/logs/$2.log)
endef

# The top floorplans around the partition's abstract.
ABSTRACT := build/qos_channel/abstract/qos_channel.lef \
  $(foreach corner,ss tt ff,build/qos_channel/abstract/qos_channel_$(corner).lib)
first_inputs_qos_channel := build/qos_channel/synth/netlist.v
first_inputs_trencin_qos := build/trencin_qos/synth/netlist.v $(ABSTRACT)

LAYOUT_STAGES := $(STAGES) $(ROUTE_STAGES)
stage_pairs := $(join $(addsuffix :,$(wordlist 2,$(words $(LAYOUT_STAGES)),x $(LAYOUT_STAGES))),$(wordlist 2,$(words $(LAYOUT_STAGES)),$(LAYOUT_STAGES)))
$(foreach level,$(LEVELS),\
  $(eval $(call stage_rule,$(level),$(firstword $(STAGES)),$(first_inputs_$(level))))\
  $(foreach pair,$(stage_pairs),\
    $(eval $(call stage_rule,$(level),$(lastword $(subst :, ,$(pair))),build/$(level)/$(firstword $(subst :, ,$(pair))).odb))))

$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/$(lastword $(STAGES)).odb))

# Abstract and timing views of the partition, one session a corner
# They come from the latest routed and repaired stage that has been built,
# else from placement, so that the top can start before the partition is
# routed. Fill changes neither, so the ECO stage is the last they need.
ABSTRACT_STAGE := $(lastword 4_place $(foreach stage,6_route 7_eco,$(if $(wildcard build/qos_channel/$(stage).odb),$(stage))))
abstract_stamp := $(call stamp,build/qos_channel/stamps/5_abstract,flow/qos_channel/5_abstract.tcl $(call flow_common,qos_channel) constraints/qos_channel/flow.sdc /opt/signoff/sdc.tcl,$(LAYPNR_VERSION) $(call pnr_env,qos_channel) $(PNR_RUN) $(ABSTRACT_STAGE))

$(ABSTRACT) &: build/qos_channel/$(ABSTRACT_STAGE).odb $(abstract_stamp)
	mkdir -p build/qos_channel/logs
	$(call logged,$(call pnr_env,qos_channel) STAGE=$(ABSTRACT_STAGE) $(PNR_RUN) flow/qos_channel/5_abstract.tcl,build/qos_channel/logs/5_abstract.log)

# Routing and the final layout
# The top is routed against the routed partition's abstract, and its GDS
# takes in the partition's, so each top target first brings the partition
# to the same stage in a make of its own.
route-qos_channel: build/qos_channel/7_eco.odb
final-qos_channel: build/qos_channel/final.def build/qos_channel/final.gds

route-trencin_qos:
	$(MAKE) route-qos_channel
	$(MAKE) build/trencin_qos/7_eco.odb

final-trencin_qos:
	$(MAKE) final-qos_channel
	$(MAKE) build/trencin_qos/final.def build/trencin_qos/final.gds

# Sign-off reads the final DEF, written before extraction
$(foreach level,$(LEVELS),$(eval build/$(level)/final.def: build/$(level)/8_final.def ; cp $$< $$@))

# GDS merge
# KLayout streams the DEF with the platform's layer map and fills each cell
# from the kit's GDS, or the partition's own. The payload and FIFO macros
# have no layout and stay empty.
LEF_DIR := $(PLATFORM_DIR)/lef
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
gds_lefs_qos_channel := $(CELL_LEFS) $(LEF_DIR)/fakeregfile_128x64.lef
gds_lefs_trencin_qos := $(CELL_LEFS) $(LEF_DIR)/fakeregfile_32x46.lef $(LEF_DIR)/fakeregfile_64x64.lef \
  build/qos_channel/abstract/qos_channel.lef
gds_files_qos_channel := $(CELL_GDS)
gds_files_trencin_qos := build/qos_channel/final.gds $(CELL_GDS)
GDS_ALLOW_EMPTY := fakeregfile_.*

define gds_rule
build/$1/final.gds: build/$1/8_final.def scripts/merge_gds.py $(filter build/%,$(gds_lefs_$1) $(gds_files_$1))
	$$(call logged,klayout -zz -rd def_file=$$< -rd gds_out=$$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(gds_lefs_$1)" -rd gds_files="$(gds_files_$1)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r scripts/merge_gds.py,build/$1/logs/gds.log)
	tail -n 1 build/$1/logs/gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# Pictures
# openroad draws each stage's DEF without a display. Cells under a pixel
# are not drawn, so the wide top needs a wider picture.
image_lefs_trencin_qos := build/qos_channel/abstract/qos_channel.lef
image_width_qos_channel := 1600
image_width_trencin_qos := 3000

define image_rule
build/$1/images/$2.png: build/$1/$2.def $(image_lefs_$1)
	$$(call logged,DEF=$$< IMAGE=$$@ LEFS="$(image_lefs_$1)" WIDTH=$(image_width_$1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl,build/$1/logs/image_$2.log)

images-$1: build/$1/images/$2.png
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call image_rule,$(level),$(stage)))))

# Equivalence of each synthesized netlist with its RTL
define equiv_rule
build/$1/equiv/pass: build/$1/synth/netlist.v | build/$1/equiv/
	$$(call EQUIV,$1,build/$1/synth,$(FILE_LIST),build/$1/equiv/run)
	touch $$@

equiv-$1: build/$1/equiv/pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

build/%/:
	mkdir -p $@

# Scan shift simulation
# The netlist of a layout stage shifts a pattern through every chain. The
# top links the partition's netlist, so that all 36 chains run. The case
# swaps two scan inputs in a copy of the partition's netlist, and passes only
# if the simulation then fails.
SCAN_STAGE ?= 4_place
SCAN_CASE := tests/cases/scan_si_swapped.py
scan_parts_qos_channel :=
scan_parts_trencin_qos := build/qos_channel/scan/netlist.v
scan_run = SIMULATOR="$(SCAN_SIM)" MODELS=build/models/cells.v PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: scan-sim scan-sim-case $(foreach level,$(LEVELS),scan-sim-$(level))
scan-sim: scan-sim-$(LEVEL)

define scan_rules
build/$1/scan/netlist.v: build/$1/$(SCAN_STAGE).odb tests/scan/netlist.tcl | build/$1/scan/ build/$1/logs/
	$$(call logged,BUILD=build/$1 STAGE=$(SCAN_STAGE) NETLIST_OUT=$$@ $$(PNR_RUN) tests/scan/netlist.tcl,build/$1/logs/scan_netlist.log)

scan-sim-$1: build/$1/scan/netlist.v $(scan_parts_$1) build/models/cells.v
	$(scan_run) tests/scan/run.sh $1 build/$1/scan
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

build/models/cells.v: | build/models/
	$(call logged,$(call CELL_MODELS,$@),build/models/models.log)

scan-sim-case: build/qos_channel/scan/netlist.v build/models/cells.v
	$(scan_run) CASE=$(SCAN_CASE) tests/scan/run.sh qos_channel build/qos_channel/scan/case

# Placed netlists
# The last layout stage of each level, written as tests/scan writes it, for
# the placed equivalence proof and the BIST simulation.
PLACED_STAGE := 4_place

define placed_rules
build/$1/placed/netlist.v: build/$1/$(PLACED_STAGE).odb tests/scan/netlist.tcl | build/$1/placed/ build/$1/logs/
	$$(call logged,BUILD=build/$1 STAGE=$(PLACED_STAGE) NETLIST_OUT=$$@ $$(PNR_RUN) tests/scan/netlist.tcl,build/$1/logs/placed_netlist.log)
endef
$(foreach level,$(LEVELS),$(eval $(call placed_rules,$(level))))

# Equivalence of each placed netlist with its RTL
# Scan is held off. The case turns an inverter at a port of a copy of the
# partition's netlist into a buffer, and passes only if the proof then
# finds the difference (exit code 1).
EQUIV_CASE := tests/cases/place_gate_changed.py
.PHONY: equiv-place-case $(foreach level,$(LEVELS),equiv-place-$(level))

define equiv_place_rules
build/$1/equiv-place/pass: build/$1/placed/netlist.v build/$1/synth/netlist.v | build/$1/equiv-place/
	rm -f $$@
	$$(call EQUIV_PLACE,$1,build/$1/placed/netlist.v,$(FILE_LIST),build/$1/equiv-place/run,build/$1/synth)
	touch $$@

equiv-place-$1: build/$1/equiv-place/pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_place_rules,$(level))))

equiv-place-case: build/qos_channel/placed/netlist.v build/qos_channel/synth/netlist.v | build/qos_channel/equiv-place/
	python3 $(EQUIV_CASE) build/qos_channel/placed/netlist.v build/qos_channel/equiv-place/changed.v
	$(call EQUIV_PLACE,qos_channel,build/qos_channel/equiv-place/changed.v,$(FILE_LIST),build/qos_channel/equiv-place/case,build/qos_channel/synth,1)

# Reset simulation
# The top-level RTL from an unknown state, with every control output checked
# after a reset of minimum length. The case leaves axil_bvalid out of the
# reset in a copy of the RTL, and passes only if the simulation then fails.
RESET_CASE := tests/cases/reset_bvalid_lost.py
.PHONY: reset-sim reset-sim-case

reset-sim: | build/trencin_qos/
	SIMULATOR="$(RESET_SIM)" tests/reset/run.sh build/trencin_qos/reset-sim

reset-sim-case: | build/trencin_qos/
	SIMULATOR="$(RESET_SIM)" CASE=$(RESET_CASE) tests/reset/run.sh build/trencin_qos/reset-sim/case

# BIST on the placed netlists
# The top links the partition's netlist. One run has every macro sound and
# one has the fault that the interface specification names, which must fail
# exactly its macro. The case breaks the partition's mbist_out in a copy of its
# netlist, and passes only if the run then fails.
BIST_FAULT := u_chan2.u_payload_b
bist_parts := build/trencin_qos/placed/netlist.v build/qos_channel/placed/netlist.v
bist_run = SIMULATOR="$(BIST_SIM)" MODELS=build/models/cells.v PLATFORM_DIR=$(PLATFORM_DIR) tests/bist/run.sh
.PHONY: bist-gate bist-gate-case

bist-gate: $(bist_parts) build/models/cells.v
	$(bist_run) $(bist_parts) build/trencin_qos/bist-gate
	$(bist_run) $(bist_parts) build/trencin_qos/bist-gate/fault $(BIST_FAULT)

bist-gate-case: $(bist_parts) build/models/cells.v | build/trencin_qos/bist-gate/
	python3 $(EQUIV_CASE) build/qos_channel/placed/netlist.v build/trencin_qos/bist-gate/partition_changed.v mbist_out
	EXPECT=fail $(bist_run) build/trencin_qos/placed/netlist.v build/trencin_qos/bist-gate/partition_changed.v build/trencin_qos/bist-gate/case

# Sign-off, model and bench
$(foreach level,$(LEVELS),$(eval signoff-$(level): ; signoff run signoff/$(level).toml))

bench:
	tb/run_bench.sh

bench-four-state:
	SIM=four-state tb/run_bench.sh

designs: rtl/files.f
	python3 scripts/gen_designs.py

ci:
	.ci/run
