BUILD_DIR ?= build/pfe
DESIGN_JSON ?= design.json
TERMS ?= 11
THREADS := 8
export BUILD_DIR DESIGN_JSON TERMS
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
STAMP := flow/scripts/stamp.sh
B := $(BUILD_DIR)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := constraints/clocks.sdc constraints/test.sdc constraints/page_port.sdc \
  constraints/host_port.sdc constraints/crossings.sdc
PLATFORM := flow/scripts/platform.tcl

.PHONY: synth scan floorplan pdn place ci ci-bench ci-flow early check check-floorplan-bad image clean FORCE

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/5_place.odb

# STAGES
# Each stage reruns only when the hash of its inputs changes.
$(B)/1_synth.hash: FORCE
	@$(STAMP) $@ "PLATFORM SYNTHESIS" $(DESIGN_JSON) $(RTL_FILES) flow/scripts/1_synth.tcl flow/scripts/synth_cells.py

$(B)/1_synth.v: $(B)/1_synth.hash
	$(YOSYS) -c flow/scripts/1_synth.tcl > $(B)/1_synth.log 2>&1 || (tail -20 $(B)/1_synth.log; exit 1)
	python3 flow/scripts/synth_cells.py $(B)/1_synth.stat.rpt $(B)/1_synth.cells.rpt

$(B)/2_scan.hash: $(B)/1_synth.v FORCE
	@$(STAMP) $@ "PLATFORM SCAN" $(B)/1_synth.v $(B)/1_synth.units.tsv flow/scripts/2_scan.tcl $(PLATFORM)

$(B)/2_scan.odb: $(B)/2_scan.hash
	$(OPENROAD) flow/scripts/2_scan.tcl > $(B)/2_scan.log 2>&1 || (tail -20 $(B)/2_scan.log; exit 1)

$(B)/3_floorplan.hash: $(B)/2_scan.odb FORCE
	@$(STAMP) $@ "PLATFORM FLOORPLAN" $(B)/2_scan.odb $(B)/1_synth.cells.rpt flow/scripts/3_floorplan.tcl $(PLATFORM)

$(B)/3_floorplan.odb: $(B)/3_floorplan.hash
	$(OPENROAD) flow/scripts/3_floorplan.tcl > $(B)/3_floorplan.log 2>&1 || (tail -20 $(B)/3_floorplan.log; exit 1)

$(B)/4_pdn.hash: $(B)/3_floorplan.odb FORCE
	@$(STAMP) $@ "PLATFORM FLOORPLAN POWER_GRID" $(B)/3_floorplan.odb flow/scripts/4_pdn.tcl $(PLATFORM)

$(B)/4_pdn.odb: $(B)/4_pdn.hash
	$(OPENROAD) flow/scripts/4_pdn.tcl > $(B)/4_pdn.log 2>&1 || (tail -20 $(B)/4_pdn.log; exit 1)

$(B)/5_place.hash: $(B)/4_pdn.odb FORCE
	@$(STAMP) $@ "PLATFORM SCAN FLOORPLAN PLACEMENT CONSTRAINTS" $(B)/4_pdn.odb $(SDC_FILES) \
	  flow/scripts/5_place.tcl flow/scripts/scan_chains.tcl flow/scripts/place_reports.tcl $(PLATFORM)

$(B)/5_place.odb: $(B)/5_place.hash
	$(OPENROAD) flow/scripts/5_place.tcl > $(B)/5_place.log 2>&1 || (tail -20 $(B)/5_place.log; exit 1)

# CONTINUOUS INTEGRATION
# The bench and design rules on the RTL, then the flow through placement with
# its own checks, then sign-off's early look at the placed database.
ci: ci-bench ci-flow early check-floorplan-bad

ci-bench:
	signoff run signoff/pfe.toml --only lock,design,bench --out build/signoff-ci

# CHECKS
# The flow as CI runs it: through placement, then the constraint, macro and
# supply checks, the floorplan and scan targets and the SLVT share.
ci-flow: place
	$(OPENROAD) flow/scripts/ci_checks.tcl > $(B)/ci_checks.log 2>&1; status=$$?; tail -20 $(B)/ci_checks.log; exit $$status
	$(MAKE) --no-print-directory check

check: $(B)/5_place.odb
	openroad -exit -no_init -python tools/check_floorplan.py $(B)/5_place.odb
	python3 tools/slvt_share.py $(B)/5_place.v

# The check must fail on a layout with a misplaced macro, pin and band.
check-floorplan-bad: $(B)/5_place.odb
	! openroad -exit -no_init -python tools/check_floorplan.py $(B)/5_place.odb --mutate tests/cases/floorplan_bad.txt

# Picture of the placed design for the run records
image: $(B)/5_place.odb
	echo "read_db $(B)/5_place.odb; write_def $(B)/5_place.def" > $(B)/write_def.tcl
	$(OPENROAD) $(B)/write_def.tcl > $(B)/write_def.log 2>&1
	python3 flow/scripts/layout_image.py $(B)/5_place.def runs/pfe_place.png

early: $(B)/5_place.odb
	signoff run signoff/pfe.toml --early $(B)/5_place.odb --out build/signoff-early

clean:
	rm -rf $(B)/[0-9]_* $(B)/lib $(B)/*.log

FORCE:
