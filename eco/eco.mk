# CHANGE ORDER
# The dominance rule is an ECO on the base revision's final database. Its RTL, model and
# bench changes are patches, applied in this order to a copy of the sources.
ECO_BUILD = build/csd_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_START = build/csd/9_final.odb
ECO_BASE_SYNTH = build/csd/1_synth.v
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_THREADS ?= 4
ECO_RUN = ECO_THREADS=$(ECO_THREADS) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_BUILD)/1_synth.v $(OPENROAD)

.PHONY: eco-src eco-synth eco-count eco-patch eco eco-views eco-views-spef eco-signoff eco-frozen eco-frozen-selftest eco-scan-shift eco-antenna-strict

eco-src: $(ECO_SRC)/design.json

$(ECO_PATCHES):
	@echo "eco: $@ is missing, so the change order's sources cannot be made" >&2; exit 1

# Paths in design.json count from the repository root, so the copy's file names its own
# sources. The specification stays the repository's.
$(ECO_SRC)/design.json: design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/logs
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json

# SYNTHESIS
# The base revision's synthesis rule and settings, run again on the patched copy with the
# ORFS work folder under the change order's build folder.
eco-synth: $(ECO_BUILD)/1_synth.v

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/design.json flow-force
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  NUM_CORES=$(ECO_THREADS) $@
endif

# The cells of u_select that differ from the base synthesis, in structure and in function.
eco-count: $(ECO_BUILD)/logs/count.log

$(ECO_BUILD)/logs/count.log: $(ECO_BUILD)/1_synth.v $(ECO_BASE_SYNTH) eco/count.tcl eco/netlist.tcl
	LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib BASE_SYNTH=$(ECO_BASE_SYNTH) ECO_SYNTH=$(ECO_BUILD)/1_synth.v \
	  tclsh eco/count.tcl > $@.tmp 2>&1 || { tail -n 30 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep '^count:' $@

# PATCH
# The changed cones of u_select, synthesized from the patched RTL and counted before they
# are placed.
eco-patch: $(ECO_BUILD)/patch_ports.tcl

$(ECO_BUILD)/patch_ports.tcl: $(ECO_START) $(ECO_BUILD)/1_synth.v eco/patch.tcl eco/patch_synth.tcl eco/netlist.tcl flow/setup.tcl
	$(ECO_RUN) eco/patch.tcl > $(ECO_BUILD)/logs/patch.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/patch.log; exit 1; }
	grep '^patch:' $(ECO_BUILD)/logs/patch.log

# METAL-ONLY ECO AND FINAL STAGE
# The patch takes the change order's spare cells of the base and changes only wires and vias.
# The synthesis above runs make again with the change order's build folder as the flow's,
# where these rules would meet the base revision's rules of the same names.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/patch_ports.tcl eco/metal.tcl eco/netlist.tcl flow/setup.tcl $(CONSTRAINTS)
	$(ECO_RUN) eco/metal.tcl > $(ECO_BUILD)/logs/8_eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/8_eco.log; exit 1; }
	grep '^metal:' $(ECO_BUILD)/logs/8_eco.log

# The routed patch on its extraction at sign-off's corners.
$(ECO_BUILD)/8_eco_slow.spef $(ECO_BUILD)/8_eco_fast.spef &: $(ECO_BUILD)/8_eco.odb flow/setup.tcl flow/extract.tcl
	EXTRACT_DIR=$(ECO_BUILD) EXTRACT_DB=8_eco $(OPENROAD) flow/extract.tcl > $(ECO_BUILD)/logs/8_eco_extract.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/8_eco_extract.log; exit 1; }
	grep '^extract:' $(ECO_BUILD)/logs/8_eco_extract.log

# The base revision's final stage, on the change order's folder.
$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/8_eco.odb flow/final.tcl flow/setup.tcl $(CONSTRAINTS)
	FINAL_DIR=$(ECO_BUILD) FINAL_IN=8_eco $(ECO_RUN) flow/final.tcl > $(ECO_BUILD)/logs/9_final.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/9_final.log; exit 1; }
	grep '^final:' $(ECO_BUILD)/logs/9_final.log

# GDS
# As the base revision streams it, with the technology file beside the DEF.
$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO_BUILD)/logs/9_gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=csd -rd in_def=$(ECO_BUILD)/9_final.def -rd in_files="$(KLAYOUT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_BUILD)/logs/9_gds.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/9_gds.log; exit 1; }
	! grep -q 'ERROR' $(ECO_BUILD)/logs/9_gds.log

endif

eco: eco-count $(ECO_BUILD)/9_final.gds

# SIGN-OFF
# The sign-off command on the change order's configuration, then our own checks.
eco-signoff: eco
	status=0; \
	signoff run signoff/csd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/csd_eco || status=1; \
	$(MAKE) --no-print-directory -j1 eco-views || status=1; \
	$(MAKE) --no-print-directory -j1 eco-frozen || status=1; \
	$(MAKE) --no-print-directory -j1 eco-frozen-selftest || status=1; \
	$(MAKE) --no-print-directory -j1 eco-scan-shift || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The base revision's view rules on the change order's final database.
eco-views: $(ECO_BUILD)/9_final.gds
	$(MAKE) --no-print-directory -j1 VIEWS_DB=$(ECO_BUILD)/9_final.odb VIEWS=$(ECO_BUILD)/views VIEW_LOGS=$(ECO_BUILD)/logs view-files

eco-views-spef:
	$(MAKE) --no-print-directory views-spef VIEWS=$(ECO_BUILD)/views VIEW_LOGS=$(ECO_BUILD)/logs SIGNOFF_PARASITICS=build/signoff/csd_eco/parasitics

# Outside u_select and the spares every connection as in the start, no clock net over 8 sinks,
# and the change order's spares that the change used.
eco-frozen: $(ECO_BUILD)/9_final.odb
	FROZEN_START=$(ECO_START) CHECK_DB=$(ECO_BUILD)/9_final.odb $(OPENROAD) scripts/check_frozen.tcl > $(ECO_BUILD)/logs/check_frozen.log 2>&1; \
	  status=$$?; grep '^frozen:' $(ECO_BUILD)/logs/check_frozen.log; exit $$status

# The check must fail on a copy of the final database with the data input of one
# statistic-unit register moved to another net.
eco-frozen-selftest: $(ECO_BUILD)/9_final.odb
	@mkdir -p $(ECO_BUILD)/frozen_fault
	CHECK_DB=$(ECO_BUILD)/9_final.odb FAULT_DB=$(ECO_BUILD)/frozen_fault/9_final.odb $(OPENROAD) eco/frozen_fault.tcl > $(ECO_BUILD)/logs/frozen_fault.log 2>&1
	grep '^fault:' $(ECO_BUILD)/logs/frozen_fault.log
	FROZEN_START=$(ECO_START) CHECK_DB=$(ECO_BUILD)/frozen_fault/9_final.odb $(OPENROAD) scripts/check_frozen.tcl > $(ECO_BUILD)/logs/check_frozen_fault.log 2>&1; test $$? -ne 0
	grep '^frozen: connections outside u_select and the spares .*FAIL .*, 1 changed)' $(ECO_BUILD)/logs/check_frozen_fault.log

eco-antenna-strict: $(ECO_BUILD)/9_final.gds scripts/antenna_strict.py
	$(PYTHON_EXE) scripts/antenna_strict.py $(ECO_BUILD)/9_final.gds --label csd_eco --work build/antenna/csd_eco > $(ECO_BUILD)/logs/antenna_strict.log 2>&1; \
	  status=$$?; grep '^antenna:' $(ECO_BUILD)/logs/antenna_strict.log | tail -n 40; exit $$status

eco-scan-shift: $(ECO_BUILD)/9_final.odb
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/9_final.v SCAN_WORK=$(ECO_BUILD)/scan_shift
