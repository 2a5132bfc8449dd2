# Geometry decoder build
#
# Every stage reruns when the content of its inputs changes, not their dates, so a fresh
# checkout over a kept build/ directory rebuilds nothing that is still current.

SHELL := /bin/bash
.DEFAULT_GOAL := place

LANES ?= 4
THREADS ?= 8
BUILD ?= build

ifeq ($(LANES),4)
SYNTH_DIR ?= $(BUILD)/synth
FLOW_OUT ?= $(BUILD)/flow
else
SYNTH_DIR ?= $(BUILD)/synth/lanes$(LANES)
FLOW_OUT ?= $(BUILD)/flow/lanes$(LANES)
endif

KIT_DIR := $(BUILD)/kit
NETLIST := $(SYNTH_DIR)/geometry_decoder.v
SDC := flow/geometry_decoder_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc) $(SDC)
RTL := $(sort $(wildcard rtl/*.sv))
HASH := $(BUILD)/hash

CHECK_DB ?= $(FLOW_OUT)/3_1_global_place.odb
OPENROAD = env THREADS=$(THREADS) LANES=$(LANES) FLOW_OUT=$(FLOW_OUT) KIT_DIR=$(KIT_DIR) \
	NETLIST=$(NETLIST) SDC=$(SDC) CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -threads $(THREADS) -exit

# Content stamps
# A stamp holds the checksum of one file and is rewritten only when the checksum
# changes, so targets that depend on stamps follow content rather than dates.
.PHONY: FORCE
FORCE:

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(patsubst %,$(HASH)/%.sha256,$(1))

$(HASH)/settings-$(LANES): FORCE
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) THREADS=$(THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Kit
# The manifest lists the checksum of every tightened Liberty copy, and later stages
# depend on it alone.
.PHONY: kit
kit: $(KIT_DIR)/manifest.sha256

$(KIT_DIR)/manifest.sha256: $(call stamps,kit/tighten_kit.py)
	python3 kit/tighten_kit.py --out $(KIT_DIR) --jobs $(THREADS) > $(BUILD)/kit.log
	python3 kit/tighten_kit.py --out $(KIT_DIR) --check --jobs $(THREADS) >> $(BUILD)/kit.log
	cd $(KIT_DIR) && sha256sum asap7sc7p5t_*.lib > manifest.sha256

# Synthesis
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(call stamps,flow/synthesis.tcl design.json $(RTL) $(KIT_DIR)/manifest.sha256) $(HASH)/settings-$(LANES)
	mkdir -p $(SYNTH_DIR)
	LANES=$(LANES) SYNTH_OUT=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synthesis.log -c flow/synthesis.tcl

# Floorplan and power grid
FLOW_COMMON := $(call stamps,flow/setup.tcl $(KIT_DIR)/manifest.sha256) $(HASH)/settings-$(LANES)

.PHONY: floorplan power-grid
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
power-grid: $(FLOW_OUT)/2_2_power_grid.odb

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_COMMON) \
		$(call stamps,flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl $(NETLIST) $(SDC_FILES))
	mkdir -p $(FLOW_OUT)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/2_1_floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/2_1_floorplan.log; exit 1)

$(FLOW_OUT)/2_2_power_grid.odb: $(FLOW_COMMON) $(call stamps,flow/power_grid.tcl $(FLOW_OUT)/2_1_floorplan.odb)
	$(OPENROAD) flow/power_grid.tcl > $(FLOW_OUT)/2_2_power_grid.log 2>&1 || (tail -20 $(FLOW_OUT)/2_2_power_grid.log; exit 1)

$(FLOW_OUT)/power_sources.toml: $(FLOW_OUT)/2_2_power_grid.odb

# Placement
.PHONY: global-place place
global-place: $(FLOW_OUT)/3_1_global_place.odb
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_COMMON) \
		$(call stamps,flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(FLOW_OUT)/2_2_power_grid.odb)
	$(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/3_1_global_place.log 2>&1 || (tail -20 $(FLOW_OUT)/3_1_global_place.log; exit 1)

$(FLOW_OUT)/3_place.odb: $(FLOW_COMMON) \
		$(call stamps,flow/place.tcl $(SDC_FILES) $(FLOW_OUT)/3_1_global_place.odb)
	$(OPENROAD) flow/place.tcl > $(FLOW_OUT)/3_place.log 2>&1 || (tail -20 $(FLOW_OUT)/3_place.log; exit 1)

# Clock tree
.PHONY: cts
cts: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/4_cts.odb: $(FLOW_COMMON) \
		$(call stamps,flow/clock_tree.tcl $(SDC_FILES) $(FLOW_OUT)/3_place.odb)
	$(OPENROAD) flow/clock_tree.tcl > $(FLOW_OUT)/4_cts.log 2>&1 || (tail -20 $(FLOW_OUT)/4_cts.log; exit 1)

# Routing
.PHONY: global-route route eco eco-hold eco-slew eco-pins eco-clock eco-trunks finish gds
global-route: $(FLOW_OUT)/5_1_global_route.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco-hold: $(FLOW_OUT)/5_4_hold.odb
eco-slew: $(FLOW_OUT)/5_5_slew.odb
eco-pins: $(FLOW_OUT)/5_6_pins.odb
eco-clock: $(FLOW_OUT)/5_7_clock.odb
eco-trunks: $(FLOW_OUT)/5_8_trunks.odb
finish gds: $(FLOW_OUT)/6_final.odb

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_COMMON) \
		$(call stamps,flow/global_route.tcl $(SDC_FILES) $(FLOW_OUT)/4_cts.odb)
	$(OPENROAD) flow/global_route.tcl > $(FLOW_OUT)/5_1_global_route.log 2>&1 || (tail -20 $(FLOW_OUT)/5_1_global_route.log; exit 1)

$(FLOW_OUT)/5_2_route.odb: $(FLOW_COMMON) \
		$(call stamps,flow/detail_route.tcl $(SDC_FILES) $(FLOW_OUT)/5_1_global_route.odb)
	$(OPENROAD) flow/detail_route.tcl > $(FLOW_OUT)/5_2_route.log 2>&1 || (tail -20 $(FLOW_OUT)/5_2_route.log; exit 1)

$(FLOW_OUT)/5_2_route.spef: $(FLOW_OUT)/5_2_route.odb

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_COMMON) \
		$(call stamps,flow/eco.tcl $(SDC_FILES) $(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/5_2_route.spef)
	$(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/5_3_eco.log 2>&1 || (tail -20 $(FLOW_OUT)/5_3_eco.log; exit 1)

$(FLOW_OUT)/5_3_eco.spef: $(FLOW_OUT)/5_3_eco.odb

$(FLOW_OUT)/5_4_hold.odb: $(FLOW_COMMON) \
		$(call stamps,flow/eco_hold.tcl $(SDC_FILES) $(FLOW_OUT)/5_3_eco.odb $(FLOW_OUT)/5_3_eco.spef)
	$(OPENROAD) flow/eco_hold.tcl > $(FLOW_OUT)/5_4_hold.log 2>&1 || (tail -20 $(FLOW_OUT)/5_4_hold.log; exit 1)

$(FLOW_OUT)/5_4_hold.spef: $(FLOW_OUT)/5_4_hold.odb

$(FLOW_OUT)/5_5_slew.odb: $(FLOW_COMMON) \
		$(call stamps,flow/eco_slew.tcl $(SDC_FILES) $(FLOW_OUT)/5_4_hold.odb $(FLOW_OUT)/5_4_hold.spef)
	$(OPENROAD) flow/eco_slew.tcl > $(FLOW_OUT)/5_5_slew.log 2>&1 || (tail -20 $(FLOW_OUT)/5_5_slew.log; exit 1)

$(FLOW_OUT)/5_5_slew.spef: $(FLOW_OUT)/5_5_slew.odb

$(FLOW_OUT)/5_6_pins.odb: $(FLOW_COMMON) \
		$(call stamps,flow/eco_pins.tcl $(SDC_FILES) $(FLOW_OUT)/5_5_slew.odb $(FLOW_OUT)/5_5_slew.spef)
	$(OPENROAD) flow/eco_pins.tcl > $(FLOW_OUT)/5_6_pins.log 2>&1 || (tail -20 $(FLOW_OUT)/5_6_pins.log; exit 1)

$(FLOW_OUT)/5_6_pins.spef: $(FLOW_OUT)/5_6_pins.odb

$(FLOW_OUT)/5_7_clock.odb: $(FLOW_COMMON) \
		$(call stamps,flow/eco_clock.tcl $(SDC_FILES) $(FLOW_OUT)/5_6_pins.odb $(FLOW_OUT)/5_6_pins.spef)
	$(OPENROAD) flow/eco_clock.tcl > $(FLOW_OUT)/5_7_clock.log 2>&1 || (tail -20 $(FLOW_OUT)/5_7_clock.log; exit 1)

# The trunks are routed alone on a scratch copy and merged back (flow/trunk_route.py).
TRUNK_FILES = TRUNK_SOURCE=$(FLOW_OUT)/5_7_clock.odb TRUNK_SCRATCH=$(FLOW_OUT)/5_8_trunks_scratch.odb \
	TRUNK_ROUTED=$(FLOW_OUT)/5_8_trunks_routed.odb TRUNK_HELD=$(FLOW_OUT)/5_8_trunks_held.odb \
	TRUNK_REPAIRED=$(FLOW_OUT)/5_8_trunks_repaired.odb TRUNK_RESULT=$(TRUNK_MERGED) TRUNK_MARGIN=0.2
TRUNK_MERGED = $(FLOW_OUT)/5_8_trunks_merged.odb
TRUNK_MARKERS = $(FLOW_OUT)/reports/5_8_trunks_markers.rpt
# The nets at corner faults next to a trunk stub are routed again around the trunks held
# once more, in a second pass of the same steps (flow/trunk_route.py, corner faults).
TRUNK_MEND_FILES = TRUNK_SOURCE=$(FLOW_OUT)/5_7_clock.odb TRUNK_ROUTED=$(FLOW_OUT)/5_8_trunks_routed.odb \
	TRUNK_HELD=$(FLOW_OUT)/5_8_trunks_mend_held.odb TRUNK_REPAIRED=$(FLOW_OUT)/5_8_trunks_mend_repaired.odb \
	TRUNK_RESULT=$(TRUNK_MENDED)
TRUNK_MENDED = $(FLOW_OUT)/5_8_trunks_mended.odb
TRUNK_MENDED_MARKERS = $(FLOW_OUT)/reports/5_8_trunks_mended_markers.rpt
$(FLOW_OUT)/5_8_trunks.odb: $(FLOW_COMMON) \
		$(call stamps,flow/trunk_route.py flow/trunk_route.tcl flow/eco_trunks.tcl $(SDC_FILES) $(FLOW_OUT)/5_7_clock.odb)
	rm -f $(FLOW_OUT)/reports/5_8_trunks.rpt
	( env $(TRUNK_FILES) TRUNK_STEP=prepare $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_FILES) $(OPENROAD) flow/trunk_route.tcl \
	  && env $(TRUNK_FILES) TRUNK_STEP=merge $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_FILES) TRUNK_STEP=repair $(OPENROAD) flow/eco_trunks.tcl \
	  && env $(TRUNK_FILES) TRUNK_STEP=release $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_FILES) TRUNK_STEP=mark TRUNK_CHECKED=$(TRUNK_MERGED) TRUNK_MARKERS=$(TRUNK_MARKERS) \
	    $(OPENROAD) flow/eco_trunks.tcl \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=rehold TRUNK_MARKERS=$(TRUNK_MARKERS) TRUNK_RESULT=$(TRUNK_MERGED) \
	    $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=repair $(OPENROAD) flow/eco_trunks.tcl \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=release $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=mark TRUNK_CHECKED=$(TRUNK_MENDED) \
	    TRUNK_MARKERS=$(TRUNK_MENDED_MARKERS) $(OPENROAD) flow/eco_trunks.tcl \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=markers TRUNK_CHECKED=$(TRUNK_MENDED) \
	    TRUNK_MARKERS=$(TRUNK_MENDED_MARKERS) $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=connect TRUNK_CHECKED=$(TRUNK_MENDED) $(OPENROAD) -python flow/trunk_route.py \
	  && env $(TRUNK_MEND_FILES) TRUNK_STEP=check $(OPENROAD) flow/eco_trunks.tcl ) > $(FLOW_OUT)/5_8_trunks.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/5_8_trunks.log; exit 1)

$(FLOW_OUT)/5_8_trunks.spef: $(FLOW_OUT)/5_8_trunks.odb

$(FLOW_OUT)/6_final.odb: $(FLOW_COMMON) \
		$(call stamps,flow/finish.tcl $(SDC_FILES) $(FLOW_OUT)/5_8_trunks.odb)
	$(OPENROAD) flow/finish.tcl > $(FLOW_OUT)/6_final.log 2>&1 || (tail -20 $(FLOW_OUT)/6_final.log; exit 1)

$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb

# Layout picture
.PHONY: picture
picture: $(FLOW_OUT)/3_place.png

$(FLOW_OUT)/3_place.def: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/3_place.png: $(call stamps,flow/picture.py $(FLOW_OUT)/3_place.def)
	klayout -zz -rd layout=$(FLOW_OUT)/3_place.def -rd image=$@ -r flow/picture.py

.PHONY: picture-final
picture-final: $(FLOW_OUT)/6_final.png

$(FLOW_OUT)/6_final.png: $(call stamps,flow/picture.py $(FLOW_OUT)/6_final.def)
	klayout -zz -rd layout=$(FLOW_OUT)/6_final.def -rd image=$@ -rd routed=1 -r flow/picture.py

# Floorplan check
# CI stops after global placement, so the check reads that database.
.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	$(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration
.PHONY: ci-flow
ci-flow: kit synth global-place check-floorplan

# Verification and sign-off
CONFIG := signoff/geometry_decoder.toml

.PHONY: cases check-cases bench mutants early ci
cases:
	python3 model/make_cases.py

check-cases:
	python3 model/make_cases.py --check

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# Clock checks at SS, TT and FF, on the tree's database unless CLOCK_DB names a later one.
# Every corner runs, and the target fails if any of them failed.
CLOCK_DB ?= $(FLOW_OUT)/4_cts.odb

.PHONY: check-clock
check-clock: $(CLOCK_DB)
	status=0; \
	for corner in SS TT FF; do \
		CORNER=$$corner CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl \
			> $(FLOW_OUT)/check_clock_$$corner.log 2>&1 || { tail -20 $(FLOW_OUT)/check_clock_$$corner.log; status=1; }; \
	done; \
	exit $$status

early: $(FLOW_OUT)/3_1_global_place.odb
	signoff run $(CONFIG) --early $(FLOW_OUT)/3_1_global_place.odb --out $(BUILD)/signoff/early

# Scan chains and reset
# Scan chains are stitched at the end of global placement. scan-shift flushes every chain
# of SCAN_DB against the chain report beside it.
SCAN_BUILD ?= $(BUILD)/scan
SCAN_DB ?= $(FLOW_OUT)/3_place.odb

.PHONY: scan-shift reset-four-state
scan-shift: $(SCAN_DB)
	SCAN_BUILD=$(SCAN_BUILD) KIT_DIR=$(KIT_DIR) scripts/scan_shift_sim.sh $(SCAN_DB)

reset-four-state:
	SCAN_BUILD=$(SCAN_BUILD) scripts/reset_four_state.sh

# Continuous integration: sign-off's source checks, the model's own check, then the flow
# through global placement with its fail-on checks, the early sign-off and the floorplan check.
ci: kit
	python3 model/make_cases.py --check
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) reset-four-state

# Sign-off
# The whole sign-off run on the final database, recorded in runs/signoff.csv, and then
# the project's own scripts on the same database. The own scripts run whatever the
# verdict, and make fails if either part fails.
FINAL_DB := $(FLOW_OUT)/6_final.odb
SIGNOFF_OUT := $(BUILD)/signoff/geometry_decoder

.PHONY: signoff own-checks
signoff: $(FINAL_DB)
	signoff run $(CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT); \
	verdict=$$?; \
	$(MAKE) own-checks; \
	checks=$$?; \
	exit $$((verdict | checks))

own-checks: $(FINAL_DB)
	status=0; \
	$(MAKE) check-clock CLOCK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) reset-four-state || status=1; \
	exit $$status

# Hand-off views
# One OpenROAD session a corner writes the timing model and the SPEF, so that no view takes
# another corner's delays. The SS session also writes the LEF abstract, the netlist with
# supply pins and the block's facts. The stand-alone SDC is written for each mode and
# corner. Every view is then read back once by another tool, each read-back leaves a report
# in reports/, and the target fails unless every report ends in PASS.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(HANDOFF_OUT)/reports
HANDOFF_STA := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/sta_$(mode)_$(corner).txt))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_REPORTS)/,gds_check.txt netlist_check.txt lef_check.txt model_vs_flat.txt) $(HANDOFF_STA)
# The TT parasitics stay with the build.
handoff_spef = $(if $(filter TT,$(1)),$(FLOW_OUT)/handoff_TT.spef,$(HANDOFF_OUT)/geometry_decoder_$(1).spef)

.PHONY: handoff
handoff: $(HANDOFF_CHECKS)
	@status=0; \
	for report in $^; do \
		verdict=$$(tail -1 $$report 2>/dev/null); \
		echo "$$report: $${verdict:-missing}"; \
		[ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status

$(HANDOFF_OUT)/geometry_decoder_%.lib: $(FLOW_COMMON) \
		$(call stamps,flow/handoff.tcl $(SDC_FILES) $(FINAL_DB))
	mkdir -p $(HANDOFF_REPORTS)
	CORNER=$* HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_REPORTS)/handoff_$*.log 2>&1 || (tail -20 $(HANDOFF_REPORTS)/handoff_$*.log; exit 1)

$(HANDOFF_OUT)/geometry_decoder.lef $(HANDOFF_OUT)/geometry_decoder_power.v $(HANDOFF_REPORTS)/block.txt \
	$(HANDOFF_OUT)/geometry_decoder_SS.spef: $(HANDOFF_OUT)/geometry_decoder_SS.lib
$(HANDOFF_OUT)/geometry_decoder_FF.spef: $(HANDOFF_OUT)/geometry_decoder_FF.lib
$(FLOW_OUT)/handoff_TT.spef: $(HANDOFF_OUT)/geometry_decoder_TT.lib

$(HANDOFF_OUT)/geometry_decoder.gds: $(FLOW_OUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/geometry_decoder.v: $(FLOW_OUT)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Stand-alone SDC, and the sign-off SDC's own figures for its read-back
define handoff_sdc
$(HANDOFF_OUT)/geometry_decoder_$(1)_$(2).sdc: $(HANDOFF_OUT)/geometry_decoder_$(2).lib $(call stamps,flow/handoff_sdc.tcl)
	MODE=$(1) CORNER=$(2) HANDOFF_OUT=$(HANDOFF_OUT) SPEF=$(call handoff_spef,$(2)) $(OPENROAD) flow/handoff_sdc.tcl \
		> $(HANDOFF_REPORTS)/sdc_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_REPORTS)/sdc_$(1)_$(2).log; exit 1)

$(HANDOFF_REPORTS)/sta_$(1)_$(2).txt: $(HANDOFF_OUT)/geometry_decoder_$(1)_$(2).sdc $(HANDOFF_OUT)/geometry_decoder.v \
		$(call stamps,flow/handoff_sta_check.tcl)
	CORNER=$(2) MODE=$(1) HANDOFF_OUT=$(HANDOFF_OUT) NETLIST=$(HANDOFF_OUT)/geometry_decoder.v SPEF=$(call handoff_spef,$(2)) \
		KIT_DIR=$(KIT_DIR) sta -no_splash -threads $(THREADS) -exit flow/handoff_sta_check.tcl \
		> $(HANDOFF_REPORTS)/sta_$(1)_$(2).log 2>&1 || tail -5 $(HANDOFF_REPORTS)/sta_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Read-backs
$(HANDOFF_REPORTS)/gds_check.txt: $(HANDOFF_OUT)/geometry_decoder.gds $(HANDOFF_REPORTS)/block.txt \
		$(call stamps,flow/handoff_gds_check.py)
	klayout -b -r flow/handoff_gds_check.py -rd gds=$(HANDOFF_OUT)/geometry_decoder.gds \
		-rd facts=$(HANDOFF_REPORTS)/block.txt -rd report_path=$@ > $(HANDOFF_REPORTS)/gds_check.log 2>&1 || tail -5 $(HANDOFF_REPORTS)/gds_check.log

$(HANDOFF_REPORTS)/netlist_check.txt: $(HANDOFF_OUT)/geometry_decoder.v $(HANDOFF_OUT)/geometry_decoder_power.v \
		$(HANDOFF_OUT)/geometry_decoder.lef $(call stamps,flow/handoff_netlist_check.py)
	python3 flow/handoff_netlist_check.py --netlist $(HANDOFF_OUT)/geometry_decoder.v \
		--power-netlist $(HANDOFF_OUT)/geometry_decoder_power.v --lef $(HANDOFF_OUT)/geometry_decoder.lef \
		--facts $(HANDOFF_REPORTS)/block.txt --kit-dir $(KIT_DIR) --report $@ \
		> $(HANDOFF_REPORTS)/netlist_check.log 2>&1 || tail -5 $(HANDOFF_REPORTS)/netlist_check.log

$(HANDOFF_REPORTS)/lef_check.txt: $(HANDOFF_OUT)/geometry_decoder.lef $(call stamps,flow/handoff_lef_check.tcl)
	HANDOFF_OUT=$(HANDOFF_OUT) $(OPENROAD) flow/handoff_lef_check.tcl > $(HANDOFF_REPORTS)/lef_check.log 2>&1 || tail -5 $(HANDOFF_REPORTS)/lef_check.log

$(HANDOFF_REPORTS)/model_vs_flat.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/geometry_decoder_func_$(corner).sdc) \
		$(call stamps,flow/handoff_compare.py)
	python3 flow/handoff_compare.py --handoff $(HANDOFF_OUT) > $(HANDOFF_REPORTS)/model_vs_flat.log 2>&1 || tail -5 $(HANDOFF_REPORTS)/model_vs_flat.log

# Mutant proofs
# Two surviving mutants are proved to change no output, each beside control runs that must
# find a difference. A proof that ends undecided fails the target.
FORMAL_OUT ?= $(BUILD)/formal

.PHONY: mutant-proofs
mutant-proofs:
	python3 formal/prove.py --out $(FORMAL_OUT)
