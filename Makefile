# FLOW
# Synthesis runs in ORFS. Scan, floorplan, grid and placement are our own openroad
# stages, each reading the database of the one before it from build/csd.
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -exit
FLOW_BUILD = build/csd
# ORFS runs on one job slot. With a free slot of make signoff's -j, two of its rules ran the
# same Yosys step at once in one work folder, and the change order's synthesis failed.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs
CORE_UTILIZATION ?= 53
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = constraints/csd_func.sdc constraints/csd_common.tcl

.PHONY: synth scan floorplan pdn global place cts grt route final gds flow-ci check-floorplan place-image route-image pin-table flow-force

synth: $(FLOW_BUILD)/1_synth.v
scan: $(FLOW_BUILD)/2_scan.odb
floorplan: $(FLOW_BUILD)/3_floorplan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global: $(FLOW_BUILD)/5_1_global.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
grt: $(FLOW_BUILD)/7_grt.odb
route: $(FLOW_BUILD)/8_route.odb
final: $(FLOW_BUILD)/9_final.odb
gds: $(FLOW_BUILD)/9_final.gds

# CI stops after global placement and scan stitching.
flow-ci: $(FLOW_BUILD)/5_1_global.odb
	CHECK_DB=$(FLOW_BUILD)/5_1_global.odb CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/5_place.odb
	CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl

# The pictures in runs/ and the pin table in doc/ come from these targets.
place-image: $(FLOW_BUILD)/5_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_BUILD)/5_place.def runs/csd_place.png > $(FLOW_BUILD)/logs/place_image.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/place_image.log; exit 1; }
	grep '^image:' $(FLOW_BUILD)/logs/place_image.log

route-image: $(FLOW_BUILD)/9_final.gds scripts/gds_image.py scripts/layout_image.py
	$(PYTHON_EXE) scripts/gds_image.py $(FLOW_BUILD)/9_final.gds $(FLOW_BUILD)/9_final.def runs/csd_route.png > $(FLOW_BUILD)/logs/route_image.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/route_image.log; exit 1; }
	grep '^image:' $(FLOW_BUILD)/logs/route_image.log

pin-table: $(FLOW_BUILD)/9_final.odb scripts/pin_table.tcl
	CHECK_DB=$(FLOW_BUILD)/9_final.odb PIN_TABLE=doc/pins.rst $(OPENROAD) scripts/pin_table.tcl > $(FLOW_BUILD)/logs/pin_table.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/pin_table.log; exit 1; }
	grep '^pins:' $(FLOW_BUILD)/logs/pin_table.log

# The source list is kept in a file so that adding or dropping a file reruns synthesis.
$(FLOW_BUILD)/verilog_files.txt: flow-force
	@mkdir -p $(@D)/logs
	@echo $(VERILOG_FILES) | cmp -s - $@ || echo $(VERILOG_FILES) > $@

# ABC can hang without a terminal when TMPDIR is a long path, so it gets /tmp.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/verilog_files.txt $(VERILOG_FILES) flow/config.mk flow/synth_canonicalize.tcl
	$(ORFS) clean_synth > /dev/null
	TMPDIR=/tmp $(ORFS) VERILOG_FILES="$(VERILOG_FILES)" synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/orfs/results/ihp-sg13g2/csd/base/1_2_yosys.v $@
	grep -A2 'Chip area for module .\\csd.:' $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/csd/base/synth_stat.txt

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/1_synth.v flow/setup.tcl flow/scan.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/logs/2_scan.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/2_scan.log; exit 1; }
	grep '^scan:' $(FLOW_BUILD)/logs/2_scan.log

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_BUILD)/2_scan.odb flow/setup.tcl flow/floorplan.tcl flow/pins.tcl
	CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/logs/3_floorplan.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/3_floorplan.log; exit 1; }
	grep '^floorplan:' $(FLOW_BUILD)/logs/3_floorplan.log

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_floorplan.odb flow/setup.tcl flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/logs/4_pdn.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/4_pdn.log; exit 1; }
	grep 'PSM-0040' $(FLOW_BUILD)/logs/4_pdn.log

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/4_pdn.odb flow/setup.tcl flow/global_place.tcl flow/capture.tcl flow/trace.tcl flow/scan_chains.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/logs/5_1_global.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/5_1_global.log; exit 1; }
	grep '^scan:\|^place:\|^global:' $(FLOW_BUILD)/logs/5_1_global.log

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_1_global.odb flow/setup.tcl flow/place.tcl
	$(OPENROAD) flow/place.tcl > $(FLOW_BUILD)/logs/5_place.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/5_place.log; exit 1; }
	grep '^place:' $(FLOW_BUILD)/logs/5_place.log

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_place.odb flow/setup.tcl flow/cts.tcl flow/trace.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/logs/6_cts.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/6_cts.log; exit 1; }
	grep '^cts:' $(FLOW_BUILD)/logs/6_cts.log

$(FLOW_BUILD)/7_grt.odb: $(FLOW_BUILD)/6_cts.odb flow/setup.tcl flow/global_route.tcl flow/diodes.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/logs/7_grt.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/7_grt.log; exit 1; }
	grep '^grt:' $(FLOW_BUILD)/logs/7_grt.log

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/7_grt.odb flow/setup.tcl flow/detail_route.tcl
	$(OPENROAD) flow/detail_route.tcl > $(FLOW_BUILD)/logs/8_route.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/8_route.log; exit 1; }
	grep 'DRT-0199\|ANT-0002' $(FLOW_BUILD)/logs/8_route.log | tail -n 4

# ECO
# The last timing misses are repaired on the routed database with its extracted parasitics,
# in three rounds: the resizer first, then two rounds that see the wires that the round
# before routed again, and place their cells by rule rather than through the resizer.
$(FLOW_BUILD)/%_slow.spef $(FLOW_BUILD)/%_fast.spef &: $(FLOW_BUILD)/%.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_DB=$* $(OPENROAD) flow/extract.tcl > $(FLOW_BUILD)/logs/$*_extract.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$*_extract.log; exit 1; }
	grep '^extract:' $(FLOW_BUILD)/logs/$*_extract.log

.SECONDARY: $(foreach stage,8_route 8_eco1 8_eco2,$(FLOW_BUILD)/$(stage)_slow.spef $(FLOW_BUILD)/$(stage)_fast.spef)

$(FLOW_BUILD)/8_eco1.odb: $(FLOW_BUILD)/8_route_slow.spef flow/eco.tcl flow/diodes.tcl $(CONSTRAINTS)
	ECO_MODE=repair ECO_IN=8_route ECO_OUT=8_eco1 $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/logs/8_eco1.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/8_eco1.log; exit 1; }
	grep '^eco:' $(FLOW_BUILD)/logs/8_eco1.log

# The rule rounds size and skew endpoints below the target, in slack at slow on the
# extraction. The last round aims above zero, since its own reroute moves neighbouring
# endpoints: run 15's last one went from +0.039 to -0.0007 ns in it.
SKEW_TARGET ?= 0.0
FINAL_SKEW_TARGET ?= 0.02
$(FLOW_BUILD)/8_eco2.odb: $(FLOW_BUILD)/8_eco1_slow.spef flow/eco.tcl flow/diodes.tcl $(CONSTRAINTS)
	ECO_MODE=targeted SKEW_TARGET=$(SKEW_TARGET) ECO_IN=8_eco1 ECO_OUT=8_eco2 $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/logs/8_eco2.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/8_eco2.log; exit 1; }
	grep '^eco:' $(FLOW_BUILD)/logs/8_eco2.log

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_eco2_slow.spef flow/eco.tcl flow/diodes.tcl $(CONSTRAINTS)
	ECO_MODE=targeted SKEW_TARGET=$(FINAL_SKEW_TARGET) ECO_IN=8_eco2 ECO_OUT=8_eco $(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/logs/8_eco.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/8_eco.log; exit 1; }
	grep '^eco:' $(FLOW_BUILD)/logs/8_eco.log

$(FLOW_BUILD)/9_final.odb: $(FLOW_BUILD)/8_eco.odb flow/setup.tcl flow/final.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/final.tcl > $(FLOW_BUILD)/logs/9_final.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/9_final.log; exit 1; }
	grep '^final:' $(FLOW_BUILD)/logs/9_final.log

# GDS
# KLayout merges the cell and SRAM layouts into the routed DEF. Its technology file names
# the LEFs relative to the DEF's folder, so it is written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
KLAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

$(FLOW_BUILD)/9_final.gds: $(FLOW_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(FLOW_BUILD)/logs/9_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=csd -rd in_def=$(FLOW_BUILD)/9_final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/logs/9_gds.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/9_gds.log; exit 1; }
	! grep -q 'ERROR' $(FLOW_BUILD)/logs/9_gds.log

# HAND-OFF VIEWS
# Every view and corner is an openroad session of its own with 4 threads, so run these
# targets without -j.
VIEWS_DB ?= $(FLOW_BUILD)/9_final.odb
VIEWS ?= $(FLOW_BUILD)/views
VIEW_LOGS ?= $(FLOW_BUILD)/logs
VIEW_CORNERS = slow fast typ
VIEW_RUN = VIEW_DB=$(VIEWS_DB) VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl

.PHONY: views view-files
views: $(FLOW_BUILD)/9_final.gds view-files

view-files: $(VIEWS)/csd.lef $(VIEWS)/csd.v $(VIEWS)/csd_func.sdc $(VIEWS)/csd_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/csd_$(corner).spef $(VIEWS)/csd_$(corner).lib)

$(VIEWS)/csd.lef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEW=lef $(VIEW_RUN) > $(VIEW_LOGS)/views_lef.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/views_lef.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/views_lef.log

$(VIEWS)/csd.v $(VIEWS)/csd_lvs.v &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEW=verilog $(VIEW_RUN) > $(VIEW_LOGS)/views_verilog.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/views_verilog.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/views_verilog.log

$(VIEWS)/csd_%.spef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEW=spef CORNER=$* $(VIEW_RUN) > $(VIEW_LOGS)/views_spef_$*.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/views_spef_$*.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/views_spef_$*.log

$(VIEWS)/csd_%.lib: $(VIEWS)/csd_%.spef flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEW_LOGS)
	VIEW=lib CORNER=$* $(VIEW_RUN) > $(VIEW_LOGS)/views_lib_$*.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/views_lib_$*.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/views_lib_$*.log

# Constraints are written at the slow corner, which picks the reference pins of the port budgets.
$(VIEWS)/csd_%.sdc: $(VIEWS)/csd_slow.spef flow/views.tcl constraints/csd_%.sdc constraints/csd_common.tcl
	@mkdir -p $(VIEW_LOGS)
	VIEW=sdc MODE=$* CORNER=slow $(VIEW_RUN) > $(VIEW_LOGS)/views_sdc_$*.log 2>&1 || { tail -n 30 $(VIEW_LOGS)/views_sdc_$*.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/views_sdc_$*.log

# Each corner's SPEF view against the sign-off command's parasitics of that corner, which
# carry the corner's factor in their unit where the views scale the values.
SIGNOFF_PARASITICS ?= build/signoff/csd/parasitics
VIEW_SPEF_PAIRS = slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
.PHONY: views-spef
views-spef:
	@mkdir -p $(VIEW_LOGS)
	status=0; for pair in $(VIEW_SPEF_PAIRS); do \
	  view=$${pair%%:*}; corner=$${pair#*:}; \
	  $(PYTHON_EXE) scripts/compare_spef.py $(VIEWS)/csd_$$view.spef $(SIGNOFF_PARASITICS)/$$corner.spef > $(VIEW_LOGS)/views_spef_compare_$$view.log 2>&1 || status=1; \
	  echo "views: csd_$$view.spef against $$corner.spef"; grep '^spef:' $(VIEW_LOGS)/views_spef_compare_$$view.log; \
	done; exit $$status

# IR-DROP FEED POINTS
# The committed signoff/csd_power.toml comes from this target. TopMetal2 pitch in um.
TOPMETAL2_PITCH ?= 100
power-sources: $(FLOW_BUILD)/4_pdn.odb scripts/power_sources.tcl
	CHECK_DB=$(FLOW_BUILD)/4_pdn.odb POWER_TOML=signoff/csd_power.toml PITCH_UM=$(TOPMETAL2_PITCH) \
	  $(OPENROAD) scripts/power_sources.tcl > $(FLOW_BUILD)/logs/power_sources.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/power_sources.log; exit 1; }
	grep '^power:' $(FLOW_BUILD)/logs/power_sources.log

# CHECKS
SIGNOFF_JOBS ?= 6
PYTHON ?= python3

.PHONY: model-test cases bench early xcheck prove prove-lane prove-power ci load-rates power-sources check-clocks check-clocks-selftest signoff own-checks scan-shift scan-shift-selftest check-spares check-spares-selftest antenna-strict antenna-strict-selftest

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run signoff/csd.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: $(FLOW_BUILD)/5_1_global.odb
	signoff run signoff/csd.toml --early $(FLOW_BUILD)/5_1_global.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

xcheck:
	scripts/xcheck.sh

# The coefficient saturation of the correlation unit before and after its frozen-RTL change.
# The proof must hold for every product that stage 1 can form, and fail once the proof is
# widened to 33-bit values that no product reaches.
prove:
	@mkdir -p build
	yosys -q -s tests/formal/coef_saturation.ys > build/prove.log 2>&1 || { cat build/prove.log; exit 1; }
	! yosys -q -s tests/formal/coef_saturation_overflow.ys > build/prove_overflow.log 2>&1
	@echo "prove: coefficient saturation equal on every product, and the widened proof fails"

# The lane's write queue as a ring against the shift register of release 1.1, at the lane's
# outputs, by k-induction. The proof must fail, with a trace, on a copy whose pointer skips
# the last entry.
LANE_RELEASE = 4676fb8
prove-lane:
	@mkdir -p build/prove_lane
	git show $(LANE_RELEASE):rtl/csd_lane.sv | sed 's/^module csd_lane /module csd_lane_release /' > build/prove_lane/csd_lane_release.sv
	sed 's/(DEPTH - 1))/(DEPTH - 2))/' rtl/csd_lane.sv > build/prove_lane/csd_lane_skip.sv
	! cmp -s rtl/csd_lane.sv build/prove_lane/csd_lane_skip.sv
	sby -f -d build/prove_lane/ring tests/formal/lane_queue.sby ring > build/prove_lane/ring.log 2>&1 || { tail -n 30 build/prove_lane/ring.log; exit 1; }
	! sby -f -d build/prove_lane/skip tests/formal/lane_queue.sby skip > build/prove_lane/skip.log 2>&1
	grep -q 'DONE (FAIL' build/prove_lane/skip.log
	@echo "prove-lane: the ring equals release 1.1's queue at every output, and the skipping pointer fails"

# Release 1.1's RTL against the clock gates and held operands of the power changes, with
# every gate proved as an enable in functional mode. Each proof must then fail once on a
# copy of the current RTL with one wrong gate enable.
POWER_BASE = 4676fb8
POWER_PROOFS = sram_2p512 sram_2p256 sram_1p512 corr stat top
FORMAL = build/formal

# $(call power_fault,proof,fault name,file,sed script,description)
define power_fault
	sed '$(4)' rtl/$(3) > $(FORMAL)/gate/$(3)
	! cmp -s rtl/$(3) $(FORMAL)/gate/$(3)
	! yosys -q -s tests/formal/power_$(1).ys > $(FORMAL)/$(2).log 2>&1
	grep -q 'proof did fail\|unproven $$equiv' $(FORMAL)/$(2).log
	cp rtl/$(3) $(FORMAL)/gate/$(3)
	@echo "prove-power: $(1) fails with $(5)"
endef

prove-power:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)/gold $(FORMAL)/gate
	for file in $(notdir $(wildcard rtl/*.sv)); do git show $(POWER_BASE):rtl/$$file > $(FORMAL)/gold/$$file || exit 1; done
	sed 's/^module csd_stat (/module csd_stat_gold (/' $(FORMAL)/gold/csd_stat.sv > $(FORMAL)/gold/csd_stat_gold.sv
	cp rtl/*.sv $(FORMAL)/gate/
	for proof in $(POWER_PROOFS); do \
	  yosys -q -s tests/formal/power_$$proof.ys > $(FORMAL)/$$proof.log 2>&1 || { tail -n 30 $(FORMAL)/$$proof.log; echo "prove-power: $$proof FAIL"; exit 1; }; \
	  echo "prove-power: $$proof equal"; \
	done
	$(call power_fault,sram_2p512,sram_2p512_fault,csd_sram_2p512.sv,s/(a_read_q)/(a_en)/,port A captured on the read enable)
	$(call power_fault,sram_2p256,sram_2p256_fault,csd_sram_2p256.sv,s/(b_read_q)/(b_en)/,port B captured on the read enable)
	$(call power_fault,sram_1p512,sram_1p512_fault,csd_sram_1p512.sv,s/(read_q)/(en)/,the capture on the read enable)
	$(call power_fault,corr,corr_fault,csd_corr.sv,s/(busy & (coef_op != OP_COLUMN))/(coef_op != OP_COLUMN)/,busy dropped from the entry operands' gate)
	$(call power_fault,stat,stat_sum_fault,csd_stat.sv,s/ | (stage_valid\[4\] & ~stage_final\[4\])//,the accumulation dropped from the running sum's gate)
	$(call power_fault,stat,stat_partial_fault,csd_stat.sv,s/(op1 != MUL_NONE)/(op1 == MUL_NORM)/,partial products held outside normalizations)
	$(call power_fault,top,top_fault,csd.sv,s/\.scan_en (scan_en)/.scan_en (test_mode)/,the memory gates opened by test_mode)

ci: model-test prove xcheck bench flow-ci early antenna-strict-selftest

# Load rate of every register group under the workload's traffic, for the power account.
load-rates:
	$(PYTHON) scripts/load_rates.py --build build/load_rates --netlist $(FLOW_BUILD)/9_final.v build/load_rates/load_rates.tsv

# Clock tree targets that the sign-off command does not measure, on the final database.
check-clocks: $(FLOW_BUILD)/9_final.odb
	CHECK_DB=$(FLOW_BUILD)/9_final.odb CHECK_SPEF=$(FLOW_BUILD)/9_final.spef $(OPENROAD) scripts/check_clocks.tcl > $(FLOW_BUILD)/logs/check_clocks.log 2>&1; \
	  status=$$?; grep '^clocks:' $(FLOW_BUILD)/logs/check_clocks.log; exit $$status

# Shift through every scan chain of the final netlist.
NETLIST ?= build/csd/9_final.v
SCAN_WORK ?= build/scan_shift/run
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --work $(SCAN_WORK)

# Both runs must fail: the cut SCD in the trace, the low SCE in the simulation.
scan-shift-selftest:
	@mkdir -p build/scan_shift
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --break 3 > build/scan_shift/break.log 2>&1; test $$? -ne 0
	grep '^chain 3 .*FAIL, breaks after' build/scan_shift/break.log
	$(PYTHON) scripts/scan_shift.py $(NETLIST) --break-enable 5 > build/scan_shift/break_enable.log 2>&1; test $$? -ne 0
	grep '^chain 5 .*FAIL, first mismatch' build/scan_shift/break_enable.log

# Both spare sets as flow/spares.tcl makes them: mixes, ties, clocks and scan chains of the
# flops, taps beside their drivers, and the general clusters' reach.
check-spares: $(FLOW_BUILD)/9_final.odb
	CHECK_DB=$(FLOW_BUILD)/9_final.odb $(OPENROAD) scripts/check_spares.tcl > $(FLOW_BUILD)/logs/check_spares.log 2>&1; \
	  status=$$?; grep '^spares:' $(FLOW_BUILD)/logs/check_spares.log; exit $$status

# The check must fail on a copy of the final database with a clk spare flop stitched into the
# hclk chain.
check-spares-selftest: $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(FLOW_BUILD)/spare_fault
	CHECK_DB=$(FLOW_BUILD)/9_final.odb FAULT_DB=$(FLOW_BUILD)/spare_fault/9_final.odb $(OPENROAD) scripts/spare_fault.tcl > $(FLOW_BUILD)/logs/spare_fault.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/spare_fault.log; exit 1; }
	grep '^fault:' $(FLOW_BUILD)/logs/spare_fault.log
	CHECK_DB=$(FLOW_BUILD)/spare_fault/9_final.odb $(OPENROAD) scripts/check_spares.tcl > $(FLOW_BUILD)/logs/check_spares_fault.log 2>&1; test $$? -ne 0
	grep '^spares: chain of .* FAIL .* on clk, in chain 7 (scan_in\[7\]) of hclk' $(FLOW_BUILD)/logs/check_spares_fault.log

# The launch check must fail when the statistic unit's gated entries are named as launch registers.
check-clocks-selftest: $(FLOW_BUILD)/9_final.odb
	LAUNCH_REGISTERS='u_stat.g_energy*' CHECK_DB=$(FLOW_BUILD)/9_final.odb CHECK_SPEF=$(FLOW_BUILD)/9_final.spef $(OPENROAD) scripts/check_clocks.tcl > $(FLOW_BUILD)/logs/check_clocks_fault.log 2>&1; test $$? -ne 0
	grep '^clocks: tapped nets launched from free leaves .*FAIL' $(FLOW_BUILD)/logs/check_clocks_fault.log

# ANTENNAS INSIDE THE MACROS
# check_antennas sees of an SRAM only what its LEF states, so each GDS is also checked with
# a run-time copy of the kit's deck that counts the wire and gates inside the macros and a
# diode only from the layer that joins it. The self-test must tell its three gates apart.
antenna-strict: $(FLOW_BUILD)/9_final.gds scripts/antenna_strict.py
	$(PYTHON_EXE) scripts/antenna_strict.py $(FLOW_BUILD)/9_final.gds --label csd --work build/antenna/csd > $(FLOW_BUILD)/logs/antenna_strict.log 2>&1; \
	  status=$$?; grep '^antenna:' $(FLOW_BUILD)/logs/antenna_strict.log | tail -n 40; exit $$status

antenna-strict-selftest: scripts/antenna_strict.py
	$(PYTHON_EXE) scripts/antenna_strict.py --selftest --work build/antenna/selftest

own-checks: xcheck check-floorplan check-clocks check-clocks-selftest scan-shift check-spares check-spares-selftest antenna-strict-selftest

# The full sign-off of both revisions: every stage to GDS, the command in both modes, then
# our own checks, the views and each SPEF view against sign-off's parasitics. The change
# order is built on the base's final database and signed off while the base revision's
# sign-off runs, since each DRC takes over two hours (its longest decks run on one thread).
# A failing verdict of either revision does not stop the other (-k), but make fails at the
# end. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(FLOW_BUILD)/9_final.gds
	status=0; \
	$(MAKE) --no-print-directory -k -j5 base-signoff eco-signoff base-views antenna-strict eco-antenna-strict || status=1; \
	$(MAKE) --no-print-directory -k views-spef eco-views-spef || status=1; \
	exit $$status

.PHONY: base-signoff base-views
base-signoff: $(FLOW_BUILD)/9_final.gds
	status=0; \
	signoff run signoff/csd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/csd || status=1; \
	$(MAKE) --no-print-directory -j1 own-checks || status=1; \
	exit $$status

base-views: $(FLOW_BUILD)/9_final.gds
	$(MAKE) --no-print-directory -j1 views

include eco/eco.mk
