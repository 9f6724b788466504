# FLOW
# Synthesis runs in ORFS. Scan, floorplan, grid and placement are our own openroad
# stages, each reading the database of the one before it from build/csd.
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -exit
FLOW_BUILD = build/csd
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs
CORE_UTILIZATION ?= 53
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = constraints/csd_func.sdc constraints/csd_common.tcl

.PHONY: synth scan floorplan pdn global place flow-ci check-floorplan place-image flow-force

synth: $(FLOW_BUILD)/1_synth.v
scan: $(FLOW_BUILD)/2_scan.odb
floorplan: $(FLOW_BUILD)/3_floorplan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global: $(FLOW_BUILD)/5_1_global.odb
place: $(FLOW_BUILD)/5_place.odb

# CI stops after global placement and scan stitching.
flow-ci: $(FLOW_BUILD)/5_1_global.odb
	CHECK_DB=$(FLOW_BUILD)/5_1_global.odb CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/5_place.odb
	CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) scripts/check_floorplan.tcl

# The placement picture in runs/ comes from this target.
place-image: $(FLOW_BUILD)/5_place.odb
	python3 scripts/layout_image.py $(FLOW_BUILD)/5_place.def runs/csd_place.png > $(FLOW_BUILD)/logs/place_image.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/place_image.log; exit 1; }

# The source list is kept in a file so that adding or dropping a file reruns synthesis.
$(FLOW_BUILD)/verilog_files.txt: flow-force
	@mkdir -p $(@D)/logs
	@echo $(VERILOG_FILES) | cmp -s - $@ || echo $(VERILOG_FILES) > $@

# ABC can hang without a terminal when TMPDIR is a long path, so it gets /tmp.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/verilog_files.txt $(VERILOG_FILES) flow/config.mk
	$(ORFS) clean_synth > /dev/null
	TMPDIR=/tmp $(ORFS) VERILOG_FILES="$(VERILOG_FILES)" synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/orfs/results/ihp-sg13g2/csd/base/1_2_yosys.v $@
	grep -A2 'Chip area for module .\\csd.:' $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/csd/base/synth_stat.txt

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/1_synth.v flow/setup.tcl flow/scan.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/logs/2_scan.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/2_scan.log; exit 1; }
	grep '^scan:' $(FLOW_BUILD)/logs/2_scan.log

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_BUILD)/2_scan.odb flow/floorplan.tcl flow/pins.tcl
	CORE_UTILIZATION=$(CORE_UTILIZATION) $(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/logs/3_floorplan.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/3_floorplan.log; exit 1; }
	grep '^floorplan:' $(FLOW_BUILD)/logs/3_floorplan.log

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/logs/4_pdn.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/4_pdn.log; exit 1; }
	grep 'PSM-0040' $(FLOW_BUILD)/logs/4_pdn.log

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl flow/capture.tcl flow/scan_chains.tcl $(CONSTRAINTS)
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/logs/5_1_global.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/5_1_global.log; exit 1; }
	grep '^scan:\|^place:\|^global:' $(FLOW_BUILD)/logs/5_1_global.log

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_1_global.odb flow/place.tcl
	$(OPENROAD) flow/place.tcl > $(FLOW_BUILD)/logs/5_place.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/5_place.log; exit 1; }
	grep '^place:' $(FLOW_BUILD)/logs/5_place.log

# CHECKS
SIGNOFF_JOBS ?= 6
PYTHON ?= python3

.PHONY: model-test cases bench early xcheck ci

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run signoff/csd.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early: $(FLOW_BUILD)/5_1_global.odb
	signoff run signoff/csd.toml --early $(FLOW_BUILD)/5_1_global.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

xcheck:
	scripts/xcheck.sh

ci: model-test xcheck bench flow-ci early
