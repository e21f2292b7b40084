DESIGN := adonara_sc
BUILD ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
VTAPS ?=
SIGNOFF_OUT ?= build/signoff
EARLY_OUT ?= $(SIGNOFF_OUT)/$(DESIGN).early
NETLIST ?= $(BUILD)/stitch/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD)/stitch/scan_chains.txt
FLUSH_OUT ?= $(BUILD)/flush

DESIGN_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell jq -r '.inc[]?' $(DESIGN_JSON))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# one OpenROAD thread count for every stage, routing and the ECO round included, so that a rebuild repeats the
# databases; 12 leaves room on a 15-core machine for a small job beside the flow
THREADS := 12
OPENROAD := openroad -no_init -exit -threads $(THREADS)
export TMPDIR := /tmp

# stage fingerprints
# a stage is redone only when the content of its scripts, its constraints or an earlier stage's inputs changes,
# so each stamp is named by the hash of those contents, because a fresh checkout gives every file a new time
fingerprint = $(shell (echo '$(1)'; sha256sum $(2)) | sha256sum | cut -c1-16)

SYNTH_HASH := $(call fingerprint,$(VTAPS),flow/synth.tcl $(DESIGN_JSON) $(DESIGN_FILES))
SCAN_HASH := $(call fingerprint,$(SYNTH_HASH),flow/scan.tcl flow/settings.tcl flow/views.tcl)
FLOORPLAN_HASH := $(call fingerprint,$(SCAN_HASH),flow/floorplan.tcl flow/settings.tcl)
PDN_HASH := $(call fingerprint,$(FLOORPLAN_HASH),flow/pdn.tcl)
GLOBAL_PLACE_HASH := $(call fingerprint,$(PDN_HASH),flow/global_place.tcl flow/timing.tcl $(SDC_FILES))
STITCH_HASH := $(call fingerprint,$(GLOBAL_PLACE_HASH),flow/stitch.tcl)
PLACE_HASH := $(call fingerprint,$(STITCH_HASH),flow/place.tcl flow/report.tcl)
REPAIR_HASH := $(call fingerprint,$(PLACE_HASH),flow/repair.tcl)
CTS_HASH := $(call fingerprint,$(REPAIR_HASH),flow/cts.tcl flow/schedule.tcl flow/tree_timing.tcl)
GLOBAL_ROUTE_HASH := $(call fingerprint,$(CTS_HASH),flow/global_route.tcl flow/route_repair.tcl flow/eco_route.tcl flow/clock_schedule.tcl)
SHIFT_HOLD_HASH := $(call fingerprint,$(GLOBAL_ROUTE_HASH),flow/route_estimate.tcl flow/shift_hold.tcl)
DETAIL_ROUTE_HASH := $(call fingerprint,$(SHIFT_HOLD_HASH),flow/detail_route.tcl)
ECO_CLOCK_HASH := $(call fingerprint,$(DETAIL_ROUTE_HASH),flow/extract.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/clock_schedule.tcl)
ECO_HASH := $(call fingerprint,$(ECO_CLOCK_HASH),flow/eco.tcl flow/eco_congestion.tcl)
ECO_SLEW_HASH := $(call fingerprint,$(ECO_HASH),flow/extract.tcl flow/eco_slew.tcl flow/eco_congestion.tcl)
ROUTE_FIX_HASH := $(call fingerprint,$(ECO_SLEW_HASH),flow/extract.tcl flow/late_clock.tcl flow/clock_schedule.tcl flow/route_fix.tcl flow/eco_route.tcl flow/eco_congestion.tcl)
CLOCK_SLEW_HASH := $(call fingerprint,$(ROUTE_FIX_HASH),flow/extract.tcl flow/clock_slew.tcl flow/eco_route.tcl flow/eco_congestion.tcl)
SETUP_FIX_HASH := $(call fingerprint,$(CLOCK_SLEW_HASH),flow/extract.tcl flow/setup_fix.tcl flow/eco_route.tcl flow/eco_congestion.tcl)
FINAL_HASH := $(call fingerprint,$(SETUP_FIX_HASH),flow/final.tcl flow/mode_report.tcl)
VIEWS_HASH := $(call fingerprint,$(FINAL_HASH),flow/abstract.tcl flow/handoff_sdc.tcl flow/timing_model.tcl flow/corners.tcl)

SYNTH := $(BUILD)/synth/stamp.$(SYNTH_HASH)
SCAN := $(BUILD)/scan/stamp.$(SCAN_HASH)
FLOORPLAN := $(BUILD)/floorplan/stamp.$(FLOORPLAN_HASH)
PDN := $(BUILD)/pdn/stamp.$(PDN_HASH)
GLOBAL_PLACE := $(BUILD)/global_place/stamp.$(GLOBAL_PLACE_HASH)
STITCH := $(BUILD)/stitch/stamp.$(STITCH_HASH)
PLACE := $(BUILD)/place/stamp.$(PLACE_HASH)
REPAIR := $(BUILD)/repair/stamp.$(REPAIR_HASH)
CTS := $(BUILD)/cts/stamp.$(CTS_HASH)
GLOBAL_ROUTE := $(BUILD)/global_route/stamp.$(GLOBAL_ROUTE_HASH)
SHIFT_HOLD := $(BUILD)/shift_hold/stamp.$(SHIFT_HOLD_HASH)
DETAIL_ROUTE := $(BUILD)/detail_route/stamp.$(DETAIL_ROUTE_HASH)
ECO_CLOCK := $(BUILD)/eco_clock/stamp.$(ECO_CLOCK_HASH)
ECO := $(BUILD)/eco/stamp.$(ECO_HASH)
ECO_SLEW := $(BUILD)/eco_slew/stamp.$(ECO_SLEW_HASH)
ROUTE_FIX := $(BUILD)/route_fix/stamp.$(ROUTE_FIX_HASH)
CLOCK_SLEW := $(BUILD)/clock_slew/stamp.$(CLOCK_SLEW_HASH)
SETUP_FIX := $(BUILD)/setup_fix/stamp.$(SETUP_FIX_HASH)
FINAL := $(BUILD)/final/stamp.$(FINAL_HASH)
VIEWS := $(BUILD)/views/stamp.$(VIEWS_HASH)

# kit files for streaming and the views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

.PHONY: synth scan floorplan pdn global_place stitch place repair cts global_route shift_hold detail_route eco_clock eco eco_slew route_fix clock_slew setup_fix final views picture routed-picture pin-order power-sources first-extraction \
	check-floorplan check-floorplan-selftest skew-schedule skew-schedule-selftest hold-share hold-share-selftest model-check model-check-selftest ci-selftest scan-flush scan-flush-selftest early model-test four-state \
	four-state-selftest four-state-register-selftest four-state-channel four-state-channel-selftest catch-up-study own-checks signoff ci-bench \
	ci-signoff ci-flow ci clean-flow

synth: $(SYNTH)
scan: $(SCAN)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global_place: $(GLOBAL_PLACE)
stitch: $(STITCH)
place: $(PLACE)
repair: $(REPAIR)
cts: $(CTS)
global_route: $(GLOBAL_ROUTE)
shift_hold: $(SHIFT_HOLD)
detail_route: $(DETAIL_ROUTE)
eco_clock: $(ECO_CLOCK)
eco: $(ECO)
eco_slew: $(ECO_SLEW)
route_fix: $(ROUTE_FIX)
clock_slew: $(CLOCK_SLEW)
setup_fix: $(SETUP_FIX)
final: $(FINAL)
views: $(VIEWS)

# stages
$(SYNTH):
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INCLUDES="$(DESIGN_INCLUDES)" VTAPS="$(VTAPS)" \
		yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E " cells$$|Chip area" $(@D)/cells.txt
	touch $@

$(SCAN): $(SYNTH)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN).v \
		$(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; false)
	touch $@

$(FLOORPLAN): $(SCAN)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) SCAN_DB=$(BUILD)/scan/$(DESIGN).odb \
		$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; false)
	@grep "^floorplan:" $(@D)/floorplan.log
	touch $@

$(PDN): $(FLOORPLAN)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; false)
	touch $@

$(GLOBAL_PLACE): $(PDN)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) PDN_DB=$(BUILD)/pdn/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; false)
	touch $@

$(STITCH): $(GLOBAL_PLACE)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) GLOBAL_PLACE_DB=$(BUILD)/global_place/$(DESIGN).odb \
		$(OPENROAD) flow/stitch.tcl > $(@D)/stitch.log 2>&1 || (tail -20 $(@D)/stitch.log; false)
	@grep "^scan chains:" $(@D)/stitch.log
	touch $@

$(PLACE): $(STITCH)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) STITCH_DB=$(BUILD)/stitch/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	touch $@

$(REPAIR): $(PLACE)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) PLACE_DB=$(BUILD)/place/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/repair.tcl > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; false)
	touch $@

$(CTS): $(REPAIR)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) REPAIR_DB=$(BUILD)/repair/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; false)
	@sed -n '/^latency after repair/,/^hold buffers/p' $(@D)/cts.log
	touch $@

$(GLOBAL_ROUTE): $(CTS)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) CTS_DB=$(BUILD)/cts/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/global_route.tcl > $(@D)/global_route.log 2>&1 || (tail -20 $(@D)/global_route.log; false)
	STAGE_DIR=$(@D) CLOCK_DB=$(@D)/$(DESIGN)_clock.odb SPEF_SLOW=$(@D)/estimate_slow.spef \
		SPEF_FAST=$(@D)/estimate_fast.spef SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/route_repair.tcl > $(@D)/route_repair.log 2>&1 || (tail -20 $(@D)/route_repair.log; false)
	@grep -E "^antenna cells|^clock ECO: [0-9]|^clock drivers" $(@D)/global_route.log
	@grep -E "^Total|GRT-0303|^macro pins|^worst slack|RSZ-00(3[2-8]|98)" $(@D)/route_repair.log
	touch $@

$(SHIFT_HOLD): $(GLOBAL_ROUTE)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	DB=$(BUILD)/global_route/$(DESIGN).odb SPEF_PREFIX=$(@D)/estimate SDC=$(SHIFT_SDC) \
		$(OPENROAD) flow/route_estimate.tcl > $(@D)/route_estimate.log 2>&1 || (tail -20 $(@D)/route_estimate.log; false)
	STAGE_DIR=$(@D) GLOBAL_ROUTE_DB=$(BUILD)/global_route/$(DESIGN).odb SDC=$(SHIFT_SDC) \
		SPEF_SLOW=$(@D)/estimate_slow.spef SPEF_FAST=$(@D)/estimate_fast.spef \
		$(OPENROAD) flow/shift_hold.tcl > $(@D)/shift_hold.log 2>&1 || (tail -20 $(@D)/shift_hold.log; false)
	@grep -E "^Total|GRT-0303|^worst slack|RSZ-00(3[2-8]|98)" $(@D)/shift_hold.log
	touch $@

$(DETAIL_ROUTE): $(SHIFT_HOLD)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) GLOBAL_ROUTE_DB=$(BUILD)/shift_hold/$(DESIGN).odb \
		$(OPENROAD) flow/detail_route.tcl > $(@D)/detail_route.log 2>&1 || (tail -20 $(@D)/detail_route.log; false)
	@grep -E "DRT-0199|^antenna round" $(@D)/detail_route.log
	touch $@

# the clock schedule trimmed on the extracted tree and rerouted, and the trimmed design extracted again
$(ECO_CLOCK): $(DETAIL_ROUTE)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	DB=$(BUILD)/detail_route/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_DIR=$(@D) DETAIL_ROUTE_DB=$(BUILD)/detail_route/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/eco_clock.tcl > $(@D)/eco_clock.log 2>&1 || (tail -20 $(@D)/eco_clock.log; false)
	@grep -E "^far clock|^clock ECO: [0-9]|^clock drivers|^ECO:|^antenna|^worst slack|DRT-0199" $(@D)/eco_clock.log | tail -10
	DB=$(@D)/$(DESIGN)_clock.odb SPEF_PREFIX=$(@D)/trimmed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract_trimmed.log 2>&1 || (tail -20 $(@D)/extract_trimmed.log; false)
	touch $@

# timing repair on the trimmed tree's extracted wires, then an incremental route
$(ECO): $(ECO_CLOCK)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) DETAIL_ROUTE_DB=$(BUILD)/eco_clock/$(DESIGN)_clock.odb SPEF_PREFIX=$(BUILD)/eco_clock/trimmed \
		SDC=$(FUNC_SDC) $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; false)
	@grep -E "^slew drivers|^clock drivers|^new and changed nets|^hold cells|^macro pins|^ECO:|^antenna|^worst slack|DRT-0199" $(@D)/eco.log | tail -16
	touch $@

# the data round extracted, and the slew misses that its reroute left mended on those wires
$(ECO_SLEW): $(ECO)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	DB=$(BUILD)/eco/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_DIR=$(@D) DETAIL_ROUTE_DB=$(BUILD)/eco/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/eco_slew.tcl > $(@D)/eco_slew.log 2>&1 || (tail -20 $(@D)/eco_slew.log; false)
	@grep -E "^held input|^slow clock sinks|^ECO:|^antenna|^worst slack|DRT-0199" $(@D)/eco_slew.log | tail -14
	touch $@

# the core_clk sinks that the ECO rounds left late, moved forward on the slew ECO's extracted wires, then the
# violations that the last detailed route left, mended by rerouting the nets around them
$(ROUTE_FIX): $(ECO_SLEW)
	@rm -f $(@D)/stamp.* $(@D)/*.rpt && rm -rf $(@D)/clock && mkdir -p $(@D)/clock
	DB=$(BUILD)/eco_slew/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_DIR=$(@D)/clock ROUTED_DB=$(BUILD)/eco_slew/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/late_clock.tcl > $(@D)/late_clock.log 2>&1 || (tail -20 $(@D)/late_clock.log; false)
	@grep -E "^late clock sinks: [0-9]|^ECO:|^antenna|DRT-0199" $(@D)/late_clock.log | tail -8
	STAGE_DIR=$(@D) ROUTED_DB=$(@D)/clock/$(DESIGN).odb DRC_DIR=$(@D)/clock \
		$(OPENROAD) flow/route_fix.tcl > $(@D)/route_fix.log 2>&1 || (tail -20 $(@D)/route_fix.log; false)
	@grep -E "^route fix" $(@D)/route_fix.log | tail -12
	touch $@

# clock pins that the route fix left over the slew limit, on its extracted wires
$(CLOCK_SLEW): $(ROUTE_FIX)
	@rm -f $(@D)/stamp.* $(@D)/*.rpt && mkdir -p $(@D)
	DB=$(BUILD)/route_fix/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_DIR=$(@D) ROUTED_DB=$(BUILD)/route_fix/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/clock_slew.tcl > $(@D)/clock_slew.log 2>&1 || (tail -20 $(@D)/clock_slew.log; false)
	@grep -E "^clock slew: [0-9]|^ECO:|^antenna|DRT-0199" $(@D)/clock_slew.log | tail -8
	touch $@

# the layout is streamed from the final DEF by the flow's merge script, with a technology file whose LEF paths
# count from the DEF's folder, as KLayout reads them
# a LEF that is not found costs the vias or a macro with a warning only, so any warning but the ignored
# placement blockages stops the stage
$(SETUP_FIX): $(CLOCK_SLEW)
	@rm -f $(@D)/stamp.* $(@D)/*.rpt && mkdir -p $(@D)
	DB=$(BUILD)/clock_slew/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed \
		$(OPENROAD) flow/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)
	STAGE_DIR=$(@D) ROUTED_DB=$(BUILD)/clock_slew/$(DESIGN).odb SPEF_PREFIX=$(@D)/routed SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/setup_fix.tcl > $(@D)/setup_fix.log 2>&1 || (tail -20 $(@D)/setup_fix.log; false)
	@grep -E "^worst slack|^ECO:|^antenna|DRT-0199" $(@D)/setup_fix.log | tail -10
	touch $@

$(FINAL): $(SETUP_FIX)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) ROUTED_DB=$(BUILD)/setup_fix/$(DESIGN).odb SDC=$(FUNC_SDC) \
		$(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; false)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(@D)/$(DESIGN).lyt --lef-files $(STREAM_LEFS) --reference-dir $(@D) \
		--map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(STREAM_GDS)" \
		-rd seal_file= -rd out_file=$(@D)/$(DESIGN).gds -rd tech_file=$(@D)/$(DESIGN).lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; false)
	@if grep -E "^Warning|^\[ERROR\]" $(@D)/stream.log | grep -v "purpose 'BLOCKAGE'"; then \
		echo "streaming left warnings"; false; fi
	mkdir -p $(@D)/shift
	DB=$(@D)/$(DESIGN).odb SPEF_PREFIX=$(@D)/$(DESIGN) SDC=$(SHIFT_SDC) REPORT_DIR=$(@D)/shift \
		$(OPENROAD) flow/mode_report.tcl > $(@D)/shift/mode_report.log 2>&1 || (tail -20 $(@D)/shift/mode_report.log; false)
	@grep -E "^(slow|fast) +min" $(@D)/shift/slack.txt
	touch $@

# the hand-off constraints resolve sign-off's mean arrivals on the final database, and the timing models are
# written from them, one corner a session
$(VIEWS): $(FINAL)
	@rm -f $(@D)/stamp.* && mkdir -p $(@D)
	STAGE_DIR=$(@D) FINAL_DB=$(BUILD)/final/$(DESIGN).odb \
		$(OPENROAD) flow/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -20 $(@D)/abstract.log; false)
	@grep "^abstract:" $(@D)/abstract.log
	STAGE_DIR=$(@D) FINAL_DB=$(BUILD)/final/$(DESIGN).odb SPEF_PREFIX=$(BUILD)/final/$(DESIGN) FUNC_SDC=$(FUNC_SDC) \
		SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) flow/handoff_sdc.tcl > $(@D)/handoff_sdc.log 2>&1 \
		|| (tail -20 $(@D)/handoff_sdc.log; false)
	for corner in slow typical fast; do \
		STAGE_DIR=$(@D) FINAL_DB=$(BUILD)/final/$(DESIGN).odb SDC=$(@D)/$(DESIGN)_func.sdc CORNER=$$corner \
			SPEF=$(BUILD)/final/$(DESIGN)_$$corner.spef $(OPENROAD) flow/timing_model.tcl \
			> $(@D)/timing_model_$$corner.log 2>&1 || (tail -20 $(@D)/timing_model_$$corner.log; false) || exit 1; \
		cp $(BUILD)/final/$(DESIGN)_$$corner.spef $(@D)/; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(@D)/
	cat $(@D)/clock_latency_*.txt
	touch $@


# picture of the placed design
picture: $(PLACE)
	DB=$(BUILD)/place/$(DESIGN).odb DEF=$(BUILD)/place/$(DESIGN).def $(OPENROAD) flow/write_def.tcl > /dev/null
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/place/$(DESIGN).def -rd png_file=$(BUILD)/place/$(DESIGN).png

# picture of the routed design, from the final stage's DEF
routed-picture: $(FINAL)
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/final/$(DESIGN).def -rd png_file=$(BUILD)/final/$(DESIGN).png

# committed files generated from the floorplan: the pin order in doc/ and the chip's supply feed points for
# sign-off's drop analysis
pin-order: $(FLOORPLAN)
	FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN).odb PIN_ORDER=doc/pin_order.rst $(OPENROAD) flow/pin_order.tcl

power-sources: $(PDN)
	PDN_DB=$(BUILD)/pdn/$(DESIGN).odb POWER_TOML=signoff/$(DESIGN).power.toml $(OPENROAD) flow/power_sources.tcl

# checks
check-floorplan: $(PLACE)
	DB=$(BUILD)/place/$(DESIGN).odb $(OPENROAD) flow/check_floorplan.tcl

# the damaged copy has a macro turned, a pin on the wrong edge, a scan flop without its enable and a scan link
# swapped between clocks, so this target must fail
check-floorplan-selftest: $(PLACE)
	mkdir -p $(BUILD)/selftest
	DB=$(BUILD)/place/$(DESIGN).odb BAD_DB=$(BUILD)/selftest/$(DESIGN).odb $(OPENROAD) tests/cases/floorplan_damage.tcl
	DB=$(BUILD)/selftest/$(DESIGN).odb $(OPENROAD) flow/check_floorplan.tcl

# the self-test passes only when the check fails on each of the four faults, so that a crash counts as a failure
ci-selftest: $(PLACE)
	mkdir -p $(BUILD)/selftest
	if $(MAKE) --no-print-directory check-floorplan-selftest > $(BUILD)/selftest/selftest.log 2>&1; then \
		echo "floorplan check passed a damaged design"; exit 1; fi
	grep -q "^FAIL macro .*u_coef_y.* is MX, not R0" $(BUILD)/selftest/selftest.log
	grep -q "^FAIL pin scan_en on the south edge, not north" $(BUILD)/selftest/selftest.log
	grep -q "^FAIL scan flop .* has no test enable from scan_en" $(BUILD)/selftest/selftest.log
	grep -q "^FAIL scan chain [0-9]* reaches .* on vout_clk, not core_clk" $(BUILD)/selftest/selftest.log
	@echo "floorplan check failed the damaged design on all four faults"

# scan flush
# every chain of NETLIST shifts its own pattern from scan_in to scan_out, in the lengths of the stitch's chain table
scan-flush: $(STITCH)
	python3 tests/scan_flush.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(FLUSH_OUT)/flush

# the damaged copy has the scan inputs of two chains' last flops swapped, so the flush must fail on chains 0 and 1,
# and a crash or a missing file does not count
scan-flush-selftest: $(STITCH)
	mkdir -p $(FLUSH_OUT)
	python3 tests/cases/scan_link_swap.py $(NETLIST) $(SCAN_CHAINS) $(FLUSH_OUT)/damaged.v
	if python3 tests/scan_flush.py --netlist $(FLUSH_OUT)/damaged.v --chains $(SCAN_CHAINS) \
			--out $(FLUSH_OUT)/damaged > $(FLUSH_OUT)/selftest.log 2>&1; then \
		echo "scan flush passed a damaged netlist"; exit 1; fi
	grep -Eq "^ +0 .* FAIL at bit" $(FLUSH_OUT)/selftest.log
	grep -Eq "^ +1 .* FAIL at bit" $(FLUSH_OUT)/selftest.log
	grep -q "^FLUSH FAIL 2 of" $(FLUSH_OUT)/selftest.log
	@echo "scan flush failed the damaged netlist on chains 0 and 1"

# skew schedule of the tree, by default on the tree stage's database with parasitics from the placement. a slow
# corner SPEF in PARASITICS brings the fast one of the same name
SCHEDULE_DB ?= $(BUILD)/cts/$(DESIGN).odb
PARASITICS ?= placement
FAST_PARASITICS ?= $(subst _slow.spef,_fast.spef,$(PARASITICS))
SCHEDULE_REPORT ?= $(BUILD)/cts/skew_schedule.rpt

# a study of the first extraction after detailed routing: the misses that the repairs before routing left, by
# endpoint and by net, on the build's detailed route and the clock-trim stage's extraction of it
first-extraction: $(ECO_CLOCK)
	DETAIL_ROUTE_DB=$(BUILD)/detail_route/$(DESIGN).odb SPEF_PREFIX=$(BUILD)/eco_clock/routed SDC=$(FUNC_SDC) \
		REPORT=$(BUILD)/eco_clock/first_extraction.rpt $(OPENROAD) flow/first_extraction.tcl > $(BUILD)/eco_clock/first_extraction.log 2>&1 \
		|| (tail -20 $(BUILD)/eco_clock/first_extraction.log; false)
	@head -40 $(BUILD)/eco_clock/first_extraction.rpt

skew-schedule: $(CTS)
	DB=$(SCHEDULE_DB) PARASITICS=$(PARASITICS) FAST_PARASITICS=$(FAST_PARASITICS) SDC=$(FUNC_SDC) \
		REPORT=$(SCHEDULE_REPORT) $(OPENROAD) flow/skew_schedule.tcl

# the damaged copy has a macro clocked from the root buffer at the clock pin, one port register ten buffers late
# and another on that root net, and the self-test passes only when the report fails on all three
skew-schedule-selftest: $(CTS)
	mkdir -p $(BUILD)/selftest
	DB=$(BUILD)/cts/$(DESIGN).odb BAD_DB=$(BUILD)/selftest/$(DESIGN)_schedule.odb SDC=$(FUNC_SDC) \
		$(OPENROAD) tests/cases/schedule_damage.tcl > $(BUILD)/selftest/schedule_damage.log 2>&1
	if DB=$(BUILD)/selftest/$(DESIGN)_schedule.odb PARASITICS=placement FAST_PARASITICS=placement SDC=$(FUNC_SDC) \
			REPORT=$(BUILD)/selftest/skew_schedule.rpt $(OPENROAD) flow/skew_schedule.tcl \
			> $(BUILD)/selftest/skew_schedule.log 2>&1; then \
		echo "skew schedule passed a damaged design"; exit 1; fi
	grep -q "^FAIL scheduled offset over 0.8 ns from the core_clk mean: [0-9]* of" $(BUILD)/selftest/skew_schedule.log
	grep -q "^FAIL field-store port registers over 3.0 ns with the late derate: [0-9]* of" $(BUILD)/selftest/skew_schedule.log
	grep -q "^FAIL field-store port registers under 2.5 ns with the early derate: [0-9]* of" $(BUILD)/selftest/skew_schedule.log
	@echo "skew schedule failed the damaged design on all three faults"

# hold buffers as a share of the standard-cell area
HOLD_DB ?= $(BUILD)/final/$(DESIGN).odb

hold-share: $(FINAL)
	DB=$(HOLD_DB) $(OPENROAD) flow/hold_share.tcl

# the damaged copy has a tenth of the standard-cell area added as delay cells named as the hold repair names
# its buffers, so the share must fail
hold-share-selftest: $(FINAL)
	mkdir -p $(BUILD)/selftest
	DB=$(HOLD_DB) BAD_DB=$(BUILD)/selftest/$(DESIGN)_hold.odb $(OPENROAD) tests/cases/hold_damage.tcl \
		> $(BUILD)/selftest/hold_damage.log 2>&1
	if DB=$(BUILD)/selftest/$(DESIGN)_hold.odb $(OPENROAD) flow/hold_share.tcl > $(BUILD)/selftest/hold_share.log 2>&1; then \
		echo "hold share passed a damaged design"; exit 1; fi
	grep -q "^FAIL hold buffers take" $(BUILD)/selftest/hold_share.log
	@echo "hold share failed the damaged design"

# timing models against the block's own timing at the field-store and register ports, at the slow and fast corners.
# the block side runs the committed constraints on the final database without port drivers and derates, as the
# models are written, and the model side times the same constraints at the model's pins in sta
MODEL_CHECK := $(BUILD)/model_check

model-check: $(VIEWS)
	@rm -rf $(MODEL_CHECK) && mkdir -p $(MODEL_CHECK)
	@failed=0; for corner in slow fast; do \
		CORNER=$$corner CHECK_DIR=$(MODEL_CHECK) FINAL_DB=$(BUILD)/final/$(DESIGN).odb SDC=$(FUNC_SDC) \
			SPEF=$(BUILD)/final/$(DESIGN)_$$corner.spef HANDOFF_SDC=$(BUILD)/views/$(DESIGN)_func.sdc \
			$(OPENROAD) flow/block_timing.tcl > $(MODEL_CHECK)/block_$$corner.log 2>&1 \
			|| { tail -20 $(MODEL_CHECK)/block_$$corner.log; failed=1; }; \
		grep -E "reference at|^FAIL" $(MODEL_CHECK)/block_$$corner.log; \
		CORNER=$$corner CHECK_DIR=$(MODEL_CHECK) MODEL=$(BUILD)/views/$(DESIGN)_$$corner.lib \
			sta -no_init -exit flow/model_check.tcl > $(MODEL_CHECK)/model_$$corner.log 2>&1 || failed=1; \
		grep -E "^(model|ports|fs_|csr_|FAIL|Error)" $(MODEL_CHECK)/model_$$corner.log; \
	done; exit $$failed

# the damaged copy of the slow model has fs_awvalid's rising clock-to-output at 9 ns, so the comparison with the
# block timing of the last model-check must fail on that port
model-check-selftest:
	@test -f $(MODEL_CHECK)/block_slow.tcl || (echo "no block timing in $(MODEL_CHECK): run make model-check"; false)
	sed '/pin("fs_awvalid")/,/pin(/{/cell_rise/,/values/s/values("[^"]*")/values("9.0,9.0,9.0,9.0,9.0,9.0,9.0")/}' \
		$(BUILD)/views/$(DESIGN)_slow.lib > $(MODEL_CHECK)/damaged_slow.lib
	! cmp -s $(BUILD)/views/$(DESIGN)_slow.lib $(MODEL_CHECK)/damaged_slow.lib
	if CORNER=slow CHECK_DIR=$(MODEL_CHECK) MODEL=$(MODEL_CHECK)/damaged_slow.lib sta -no_init -exit flow/model_check.tcl \
			> $(MODEL_CHECK)/selftest.log 2>&1; then \
		echo "model check passed a damaged model"; exit 1; fi
	grep -q "^FAIL fs_awvalid setup: model" $(MODEL_CHECK)/selftest.log
	@echo "model check failed the damaged model on fs_awvalid"

# four-state simulation
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
FOUR_STATE_RTL ?= $(DESIGN_FILES)
FOUR_STATE_OUT ?= $(BUILD)/four_state
FOUR_STATE_SELFTEST := $(BUILD)/four_state_selftest
FOUR_STATE_PLUSARGS ?=

# The bench checks every register by name, from a list written from the RTL as Yosys reads it, less those that
# the datapath list lets stay unknown. The cell library is read with -l, so only the clock gate is elaborated. Its
# specify paths still print one sorry line each, so the compile log is shown only when the compile fails.
four-state:
	@rm -rf $(FOUR_STATE_OUT) && mkdir -p $(FOUR_STATE_OUT)
	OUT_DIR=$(FOUR_STATE_OUT) DESIGN_FILES="$(FOUR_STATE_RTL)" yosys -c tests/four_state_registers.tcl \
		> $(FOUR_STATE_OUT)/registers.log 2>&1 || (tail -20 $(FOUR_STATE_OUT)/registers.log; false)
	python3 tests/four_state_registers.py --registers $(FOUR_STATE_OUT)/registers.json \
		--resets $(FOUR_STATE_OUT)/resets.json --datapath tests/cases/four_state_datapath.txt \
		--out $(FOUR_STATE_OUT)/four_state_registers.vh
	iverilog -g2012 -DFUNCTIONAL -I $(FOUR_STATE_OUT) -s adonara_sc_x_tb -o $(FOUR_STATE_OUT)/adonara_sc_x_tb.vvp \
		tb/adonara_sc_x_tb.v $(FOUR_STATE_RTL) $(SRAM_MODELS) $(addprefix -l ,$(CELL_MODELS)) \
		> $(FOUR_STATE_OUT)/compile.log 2>&1 || (grep -v "sorry: ifnone" $(FOUR_STATE_OUT)/compile.log; false)
	vvp -n $(FOUR_STATE_OUT)/adonara_sc_x_tb.vvp $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_OUT)/sim.log 2>&1 \
		|| (head -100 $(FOUR_STATE_OUT)/sim.log; false)
	@grep -v -E "^(ERROR|  +Time: )" $(FOUR_STATE_OUT)/sim.log | head -100
	@if grep -q "^ERROR" $(FOUR_STATE_OUT)/sim.log; then grep -m 5 "^ERROR" $(FOUR_STATE_OUT)/sim.log; \
		echo "$$(grep -c "^ERROR" $(FOUR_STATE_OUT)/sim.log) ERROR lines in $(FOUR_STATE_OUT)/sim.log"; fi
	@! grep -q -E "^(FAIL|ERROR)" $(FOUR_STATE_OUT)/sim.log
	@grep -q "^registers: [1-9][0-9]*, [1-9][0-9]* checked .*, 0 unknown$$" $(FOUR_STATE_OUT)/sim.log
	@grep -q "^four-state: PASS" $(FOUR_STATE_OUT)/sim.log

# the copy of the register block loses the reset of csr_bvalid, so the bench must report it unknown
four-state-selftest:
	@rm -rf $(FOUR_STATE_SELFTEST) && mkdir -p $(FOUR_STATE_SELFTEST)/rtl
	cp $(DESIGN_FILES) $(FOUR_STATE_SELFTEST)/rtl/
	sed -i "/if (!cfg_rst_n) begin/,/end else begin/{/csr_bvalid <= 1'b0;/d}" $(FOUR_STATE_SELFTEST)/rtl/asc_csr.v
	! cmp -s rtl/asc_csr.v $(FOUR_STATE_SELFTEST)/rtl/asc_csr.v
	if $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FOUR_STATE_SELFTEST)/run \
		FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_SELFTEST)/,$(DESIGN_FILES))" > $(FOUR_STATE_SELFTEST)/selftest.log 2>&1; then \
		echo "four-state bench passed a register without reset"; exit 1; fi
	grep -q "^FAIL csr_bvalid unknown" $(FOUR_STATE_SELFTEST)/run/sim.log
	grep -q "^four-state: FAIL" $(FOUR_STATE_SELFTEST)/run/sim.log
	@echo "four-state bench failed the copy without the csr_bvalid reset"

# the copy of the register block loses the reset of ctrl_written, which feeds only the condition of the core
# enables, so the outputs stay known and only the register check can fail
four-state-register-selftest:
	@rm -rf $(FOUR_STATE_SELFTEST)_register && mkdir -p $(FOUR_STATE_SELFTEST)_register/rtl
	cp $(DESIGN_FILES) $(FOUR_STATE_SELFTEST)_register/rtl/
	sed -i "/if (!cfg_srst_n) begin/,/end else if (ctrl_write) begin/{/ctrl_written <= 1'b0;/d}" \
		$(FOUR_STATE_SELFTEST)_register/rtl/asc_csr.v
	! cmp -s rtl/asc_csr.v $(FOUR_STATE_SELFTEST)_register/rtl/asc_csr.v
	if $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FOUR_STATE_SELFTEST)_register/run \
		FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_SELFTEST)_register/,$(DESIGN_FILES))" \
		> $(FOUR_STATE_SELFTEST)_register/selftest.log 2>&1; then \
		echo "four-state bench passed a register without reset"; exit 1; fi
	grep -q "^FAIL register u_csr.ctrl_written unknown at .*, it has no reset" $(FOUR_STATE_SELFTEST)_register/run/sim.log
	! grep -q -E "^FAIL (fs|csr|vout|scan)_" $(FOUR_STATE_SELFTEST)_register/run/sim.log
	@echo "four-state bench failed the copy without the ctrl_written reset, with every output known"

# channel 0 through a short raster after the reset check, with the field store and a BT.656 source answered by the
# bench
four-state-channel:
	@$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(BUILD)/four_state_channel FOUR_STATE_PLUSARGS=+channel

# the copy of the register block never enables a channel, so the channel run must miss its samples
four-state-channel-selftest:
	@rm -rf $(FOUR_STATE_SELFTEST)_channel && mkdir -p $(FOUR_STATE_SELFTEST)_channel/rtl
	cp $(DESIGN_FILES) $(FOUR_STATE_SELFTEST)_channel/rtl/
	sed -i "s/assign ch_enable = core_enable;/assign ch_enable = 2'd0;/" $(FOUR_STATE_SELFTEST)_channel/rtl/asc_csr.v
	! cmp -s rtl/asc_csr.v $(FOUR_STATE_SELFTEST)_channel/rtl/asc_csr.v
	if $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FOUR_STATE_SELFTEST)_channel/run FOUR_STATE_PLUSARGS=+channel \
		FOUR_STATE_RTL="$(addprefix $(FOUR_STATE_SELFTEST)_channel/,$(DESIGN_FILES))" \
		> $(FOUR_STATE_SELFTEST)_channel/selftest.log 2>&1; then \
		echo "channel run passed a design that enables no channel"; exit 1; fi
	grep -q "^FAIL vout0_data showed 0 of" $(FOUR_STATE_SELFTEST)_channel/run/sim.log
	@echo "channel run failed the copy that enables no channel"

# case A of the third set of repairs at 720 pixels, in a run of the bench that the sign-off command does not make.
# The bench is built with sign-off's Verilator options, with the kit's SRAM models and a functional model of its
# clock gate in place of the models that sign-off writes from Liberty.
BENCH_FILES := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
STUDY_RTL ?= $(DESIGN_FILES)
STUDY_OUT ?= build/catch_up_study
STUDY_JOBS ?= 4

catch-up-study:
	@rm -rf $(STUDY_OUT) && mkdir -p $(STUDY_OUT)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(STUDY_OUT)/obj --cc --main --exe --prefix Vbench \
		--top-module adonara_sc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
		--output-split-cfuncs 1000 -Itb -Irtl -I. $(SRAM_MODELS) tb/sg13g2_slgcp_1.v $(STUDY_RTL) $(BENCH_FILES) \
		> $(STUDY_OUT)/build.log 2>&1 || (tail -20 $(STUDY_OUT)/build.log; false)
	$(MAKE) -s -C $(STUDY_OUT)/obj -f Vbench.mk -j $(STUDY_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(STUDY_OUT)/compile.log 2>&1 || (tail -20 $(STUDY_OUT)/compile.log; false)
	/usr/bin/time -f "wall %e s" $(STUDY_OUT)/obj/bench +verilator+seed+1 +test=catch_up_full +period_ns=10 > $(STUDY_OUT)/sim.log 2>&1 \
		|| (tail -20 $(STUDY_OUT)/sim.log; false)
	@grep -E "(^| )R[0-9]+ |^run |^wall |BENCH" $(STUDY_OUT)/sim.log
	@! grep -q -E "BENCH FAIL|%Error|Assertion failed" $(STUDY_OUT)/sim.log
	@grep -q "^BENCH PASS$$" $(STUDY_OUT)/sim.log

early: $(PLACE)
	signoff run signoff/$(DESIGN).toml -j 4 --early $(BUILD)/place/$(DESIGN).odb --out $(EARLY_OUT)

model-test:
	python3 model/test_model.py

# the bench's runs are held to 40 s together, so in CI the bench keeps four cores at normal priority, while
# coverage, mutants and the flow run at the lowest priority and take those cores only when the bench leaves them
# idle
CI_BENCH_CORES := 0-3

ci-bench:
	taskset -c $(CI_BENCH_CORES) signoff run signoff/$(DESIGN).toml -j 4 --only lock,design,bench \
		--out $(SIGNOFF_OUT)/ci-bench

ci-signoff:
	nice -n 19 signoff run signoff/$(DESIGN).toml -j 8 --only coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-flow:
	nice -n 19 $(MAKE) --no-print-directory place
	nice -n 19 $(MAKE) --no-print-directory check-floorplan
	nice -n 19 $(MAKE) --no-print-directory ci-selftest
	nice -n 19 $(MAKE) --no-print-directory early

# the project's own checks on the routed design: floorplan and utilization, the hold-buffer share, the skew
# schedule with extracted parasitics, the timing models against the block, the chain flush on the final netlist
# and the four-state simulation, each with the self-test that shows it failing
FINAL_DB := $(BUILD)/final/$(DESIGN).odb
own-checks: $(VIEWS)
	@failed=""; \
	DB=$(FINAL_DB) ROUTED=1 $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/final/check_floorplan.log 2>&1 \
		|| failed="$$failed check-floorplan"; \
	grep -E "^(core|scan|FAIL|floorplan)" $(BUILD)/final/check_floorplan.log; \
	$(MAKE) --no-print-directory ci-selftest || failed="$$failed check-floorplan-selftest"; \
	$(MAKE) --no-print-directory skew-schedule SCHEDULE_DB=$(FINAL_DB) PARASITICS=$(BUILD)/final/$(DESIGN)_slow.spef \
		SCHEDULE_REPORT=$(BUILD)/final/skew_schedule.rpt || failed="$$failed skew-schedule"; \
	$(MAKE) --no-print-directory skew-schedule-selftest || failed="$$failed skew-schedule-selftest"; \
	$(MAKE) --no-print-directory hold-share || failed="$$failed hold-share"; \
	$(MAKE) --no-print-directory hold-share-selftest || failed="$$failed hold-share-selftest"; \
	$(MAKE) --no-print-directory model-check || failed="$$failed model-check"; \
	$(MAKE) --no-print-directory model-check-selftest || failed="$$failed model-check-selftest"; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(BUILD)/views/$(DESIGN).v FLUSH_OUT=$(BUILD)/final/flush \
		|| failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory scan-flush-selftest || failed="$$failed scan-flush-selftest"; \
	$(MAKE) --no-print-directory four-state four-state-selftest || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory four-state-register-selftest || failed="$$failed four-state-register-selftest"; \
	$(MAKE) --no-print-directory four-state-channel || failed="$$failed four-state-channel"; \
	$(MAKE) --no-print-directory four-state-channel-selftest || failed="$$failed four-state-channel-selftest"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# everything from a clean checkout, then the sign-off command in full, which writes its figures to
# runs/signoff.csv; the own checks' failures do not stop the sign-off run, but fail the target
signoff: $(VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 || status=1; \
	tail -1 $(BUILD)/own_checks.log; \
	signoff run signoff/$(DESIGN).toml -j 8 --record --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	exit $$status

# the model and the four-state runs first, then the bench, coverage and mutants, and the flow side by side; any
# failure stops the run
FOUR_STATE_RUNS := four-state four-state-selftest four-state-register-selftest four-state-channel \
	four-state-channel-selftest

ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory -j 5 --output-sync=target $(FOUR_STATE_RUNS)
	$(MAKE) --no-print-directory -j 3 ci-bench ci-signoff ci-flow

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/scan $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/stitch \
		$(BUILD)/place $(BUILD)/repair $(BUILD)/cts $(BUILD)/global_route $(BUILD)/shift_hold $(BUILD)/detail_route $(BUILD)/eco_clock $(BUILD)/eco $(BUILD)/eco_slew $(BUILD)/route_fix $(BUILD)/clock_slew $(BUILD)/setup_fix $(BUILD)/final $(BUILD)/views $(BUILD)/selftest $(BUILD)/flush $(BUILD)/four_state \
		$(BUILD)/four_state_selftest $(BUILD)/four_state_channel \
		$(BUILD)/four_state_selftest_channel $(BUILD)/four_state_selftest_register
