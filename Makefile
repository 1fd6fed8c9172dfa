BUILD_DIR ?= build/pfe
DESIGN_JSON ?= design.json
TERMS ?= 11
THREADS := 12
SIGNOFF_THREADS := 8
export THREADS
SIGNOFF_ARGS ?=
export BUILD_DIR DESIGN_JSON TERMS
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
STAMP := flow/scripts/stamp.sh
B := $(BUILD_DIR)
E1 ?= build/eco1
E2 ?= build/eco2
ECO1_BASE ?= $(B)/6_final.odb
ECO2_BASE ?= $(E1)/6_final.odb

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := constraints/clocks.sdc constraints/test.sdc constraints/page_port.sdc \
  constraints/host_port.sdc constraints/crossings.sdc
PLATFORM := flow/scripts/platform.tcl

.PHONY: synth scan floorplan pdn place cts groute route repair final gds signoff ci ci-bench ci-flow early check check-floorplan-bad image clean FORCE

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/5_place.odb
cts: $(B)/6_cts.odb
groute: $(B)/7_global_route.odb
route: $(B)/7_route.odb
repair: $(B)/7_repair.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds

# STAGES
# Each stage reruns only when the hash of its inputs changes.
$(B)/1_synth.hash: FORCE
	@$(STAMP) $@ "PLATFORM SYNTHESIS" $(RTL_FILES) flow/scripts/1_synth.tcl flow/scripts/synth_cells.py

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
	  flow/scripts/5_place.tcl flow/scripts/scan_chains.tcl flow/scripts/scan_procs.tcl flow/scripts/place_reports.tcl $(PLATFORM)

$(B)/5_place.odb: $(B)/5_place.hash
	$(OPENROAD) flow/scripts/5_place.tcl > $(B)/5_place.log 2>&1 || (tail -20 $(B)/5_place.log; exit 1)

$(B)/6_cts.hash: $(B)/5_place.odb FORCE
	@$(STAMP) $@ "PLATFORM CLOCK_TREE CONSTRAINTS" $(B)/5_place.odb $(SDC_FILES) \
	  flow/scripts/6_cts.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_order.tcl \
	  flow/scripts/scan_procs.tcl flow/scripts/stage_reports.tcl $(PLATFORM)

$(B)/6_cts.odb: $(B)/6_cts.hash
	$(OPENROAD) flow/scripts/6_cts.tcl > $(B)/6_cts.log 2>&1 || (tail -20 $(B)/6_cts.log; exit 1)

$(B)/7_global_route.hash: $(B)/6_cts.odb FORCE
	@$(STAMP) $@ "PLATFORM CLOCK_TREE ROUTING CONSTRAINTS" $(B)/6_cts.odb $(SDC_FILES) \
	  flow/scripts/7_global_route.tcl flow/scripts/clock_balance.tcl flow/scripts/stage_reports.tcl \
	  flow/scripts/eco_reserve.tcl $(PLATFORM)

$(B)/7_global_route.odb: $(B)/7_global_route.hash
	$(OPENROAD) flow/scripts/7_global_route.tcl > $(B)/7_global_route.log 2>&1 || (tail -20 $(B)/7_global_route.log; exit 1)

$(B)/7_route.hash: $(B)/7_global_route.odb FORCE
	@$(STAMP) $@ "PLATFORM ROUTING" $(B)/7_global_route.odb flow/scripts/7_route.tcl $(PLATFORM)

$(B)/7_route.odb: $(B)/7_route.hash
	$(OPENROAD) flow/scripts/7_route.tcl > $(B)/7_route.log 2>&1 || (tail -20 $(B)/7_route.log; exit 1)

# Repair on the extracted, routed database, then an incremental route of the
# changed nets
$(B)/7_repair.hash: $(B)/7_route.odb FORCE
	@$(STAMP) $@ "PLATFORM PLACEMENT CLOCK_TREE ROUTING FINISHING CONSTRAINTS" $(B)/7_route.odb $(B)/7_route.spef \
	  $(SDC_FILES) flow/scripts/7_repair.tcl flow/scripts/stage_reports.tcl flow/scripts/eco_reserve.tcl $(PLATFORM)

$(B)/7_repair.odb: $(B)/7_repair.hash
	$(OPENROAD) flow/scripts/7_repair.tcl > $(B)/7_repair.log 2>&1 || (tail -20 $(B)/7_repair.log; exit 1)

MARGIN_SCRIPTS := flow/scripts/8_slew.tcl flow/scripts/8_swap.tcl flow/scripts/swap_procs.tcl \
  flow/scripts/stage_reports.tcl flow/scripts/eco_reserve.tcl

$(B)/8_final.hash: $(B)/7_repair.odb FORCE
	@$(STAMP) $@ "PLATFORM CLOCK_TREE ROUTING FINISHING MARGIN_TARGETS CONSTRAINTS" $(B)/7_repair.odb $(SDC_FILES) \
	  flow/scripts/8_final.tcl flow/scripts/8_clock_slew.tcl $(MARGIN_SCRIPTS) $(PLATFORM)

# Fill, extraction and reports, then the margin targets: tree cells whose
# clock loads are over the clock slew target, drivers of pins over the slew
# target and the cells of paths under the setup target get their SLVT twins.
$(B)/6_final.odb: $(B)/8_final.hash
	$(OPENROAD) flow/scripts/8_final.tcl > $(B)/8_final.log 2>&1 || (tail -20 $(B)/8_final.log; exit 1)
	$(OPENROAD) flow/scripts/8_clock_slew.tcl > $(B)/8_clock_slew.log 2>&1 || (tail -20 $(B)/8_clock_slew.log; exit 1)
	$(OPENROAD) flow/scripts/8_slew.tcl > $(B)/8_slew.log 2>&1 || (tail -20 $(B)/8_slew.log; exit 1)
	$(OPENROAD) flow/scripts/8_swap.tcl > $(B)/8_swap.log 2>&1 || (tail -20 $(B)/8_swap.log; exit 1)

# The platform has no layout for either macro, so both stay empty cells in
# the GDS and the merge is told to allow them.
$(B)/6_final.gds: $(B)/6_final.odb flow/scripts/gds.py
	klayout -zz -rd in_def=$(B)/6_final.def -rd out_gds=$@ -r flow/scripts/gds.py \
	  > $(B)/8_gds.log 2>&1 || (tail -20 $(B)/8_gds.log; exit 1)

# SIGN-OFF
# The whole command on the base and on both ECO revisions, each followed by
# the checks of our own: clock slew at every pin of the tree, the macro power
# behind the IR figure, the floorplan targets (for an ECO, the macros against
# the revision before, and its change count), the SLVT share, the scan shift
# through every chain, and the latency and four-state runs on its RTL.
# Each configuration is a target of its own, so that with make -j3 the base's
# sign-off runs while the first ECO is built, and so on. A target writes its
# verdict and never stops make, so every configuration is run; the last step
# fails if any of them failed.
SIGNOFF_CONFIGS := pfe pfe_eco1 pfe_eco2
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) check-clock-compare-bad
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(cat build/signoff/$$config.verdict 2>/dev/null || echo "no verdict"); \
	  echo "$$config: $$verdict"; [ "$$verdict" = pass ] || status=1; \
	done; exit $$status

define signoff_config
	mkdir -p build/signoff; rm -f build/signoff/$(1).verdict; verdict=pass; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(1) || verdict=fail; \
	tools/own_checks.sh $(1) $(2) $(3) || verdict=fail; \
	echo $$verdict > build/signoff/$(1).verdict
endef

signoff-pfe: $(B)/6_final.gds
	$(call signoff_config,pfe,$(B),)

# An ECO's clock comparison reads the arrival table that the own checks of
# the revision before wrote, so its sign-off follows that revision's.
signoff-pfe_eco1: $(E1)/6_final.gds | signoff-pfe
	$(call signoff_config,pfe_eco1,$(E1),$(ECO1_BASE))

signoff-pfe_eco2: $(E2)/6_final.gds | signoff-pfe_eco1
	$(call signoff_config,pfe_eco2,$(E2),$(ECO2_BASE))

# One revision alone: make signoff-one CONFIG=pfe_eco1 BUILD=build/eco1 BASE=build/pfe/6_final.odb
.PHONY: signoff-one
signoff-one:
	status=0; \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(CONFIG) || status=1; \
	tools/own_checks.sh $(CONFIG) $(BUILD) $(BASE) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The bench and design rules on the RTL, then the flow through placement with
# its own checks, then sign-off's early look at the placed database.
ci: ci-bench ci-flow early check-floorplan-bad

ci-bench:
	signoff run signoff/pfe.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci
	tests/run_latency.sh
	tests/run_xcheck.sh
	tclsh tests/hold_slack_test.tcl flow/scripts/swap_procs.tcl

# CHECKS
# The flow as CI runs it: through placement, then the constraint, macro and
# supply checks, the floorplan and scan targets and the SLVT share.
ci-flow: place
	$(OPENROAD) flow/scripts/ci_checks.tcl > $(B)/ci_checks.log 2>&1; status=$$?; tail -20 $(B)/ci_checks.log; exit $$status
	$(MAKE) --no-print-directory check

check: $(B)/5_place.odb
	openroad -exit -no_init -python tools/check_floorplan.py $(B)/5_place.odb
	python3 tools/slvt_share.py $(B)/5_place.v

# The check must fail on a layout with a misplaced macro, pin and band, and
# on a macro moved from where the revision before placed it.
check-floorplan-bad: $(B)/5_place.odb
	! openroad -exit -no_init -python tools/check_floorplan.py $(B)/5_place.odb --mutate tests/cases/floorplan_bad.txt
	! python3 tools/slvt_share.py tests/cases/slvt_bad.v
	openroad -exit -no_init -python tools/check_floorplan.py $(B)/5_place.odb --base $(B)/5_place.odb \
	  --mutate tests/cases/floorplan_macro_moved.txt > $(B)/check_macro_moved.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL  u_decoder/g_column.3..u_ram/u_macro at .* as in the base" $(B)/check_macro_moved.log \
	  || { cat $(B)/check_macro_moved.log; echo "CHECK FLOORPLAN: the moved macro went unseen"; exit 1; }

# Shift through every chain, and again with one link cut, which must fail.
# The two runs go side by side to save time.
.PHONY: scan-shift trial-eco
SCAN_NETLIST ?= $(B)/5_place.v
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(dir $(SCAN_NETLIST))dft
	tools/scan_shift.sh $(SCAN_NETLIST) --break 7 > $(dir $(SCAN_NETLIST))dft/cut.log 2>&1 & cut=$$!; \
	tools/scan_shift.sh $(SCAN_NETLIST); status=$$?; \
	wait $$cut; \
	grep "FAIL" $(dir $(SCAN_NETLIST))dft/cut.log; \
	grep -q "^chain  7: .*FAIL$$" $(dir $(SCAN_NETLIST))dft/cut/shift.log || { echo "SCAN SHIFT FAIL: the cut in chain 7 went unseen"; exit 1; }; \
	exit $$status

# ECO 1 and ECO 2 as netlist edits on a copy of the placed base, timed at SS
trial-eco: $(B)/5_place.odb
	mkdir -p build/trial_eco
	cp $(B)/5_place.odb $(B)/1_synth.units.tsv build/trial_eco/
	BUILD_DIR=build/trial_eco openroad -exit -no_init -threads 4 tools/trial_eco.tcl > build/trial_eco/trial_eco.log 2>&1 \
	  || (tail -20 build/trial_eco/trial_eco.log; exit 1)
	cat build/trial_eco/trial_eco.rpt

# Picture of the placed design for the run records
image: $(B)/5_place.odb
	echo "read_db $(B)/5_place.odb; write_def $(B)/5_place.def" > $(B)/write_def.tcl
	$(OPENROAD) $(B)/write_def.tcl > $(B)/write_def.log 2>&1
	python3 flow/scripts/layout_image.py $(B)/5_place.def $(B)/5_place.png
	openroad -exit -no_init -python tools/unit_map.py $(B)/5_place.odb $(B)/5_place.units.txt
	$(PYTHON_EXE) tools/unit_map.py $(B)/5_place.units.txt runs/pfe_place.png

# ECO DATABASES
# Each ECO synthesizes its patched copy of the RTL (build/ecoN/src, listed in
# build/ecoN/design.json), for the register names and the equivalence check,
# and then edits the routed database of the revision before: ECO 1 the base,
# ECO 2 the first ECO. Each stage reruns only when the hash of its inputs
# changes.
.PHONY: eco1 eco2 check-eco-changes-bad
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_edits.tcl flow/scripts/scan_procs.tcl flow/scripts/route_procs.tcl \
  flow/scripts/eco_route.sh flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl flow/scripts/drc_check.tcl \
  flow/scripts/eco_slew.sh flow/scripts/eco_slew_check.tcl flow/scripts/eco_slew_fix.tcl \
  flow/scripts/eco_final.tcl $(MARGIN_SCRIPTS) \
  tools/eco_changes.py $(PLATFORM)

eco1: $(E1)/6_final.gds
eco2: $(E2)/6_final.gds

$(E1)/1_synth.hash: FORCE
	@$(STAMP) $@ "PLATFORM SYNTHESIS" $(RTL_FILES) eco/eco1.patch flow/scripts/1_synth.tcl flow/scripts/synth_cells.py

$(E2)/1_synth.hash: FORCE
	@$(STAMP) $@ "PLATFORM SYNTHESIS" $(RTL_FILES) eco/eco1.patch eco/eco2.patch flow/scripts/1_synth.tcl \
	  flow/scripts/synth_cells.py

# Each ECO reads the SPEF that its base's stage wrote beside the database.
$(E1)/eco.hash: $(E1)/1_synth.v $(ECO1_BASE) FORCE
	@$(STAMP) $@ "PLATFORM PLACEMENT CLOCK_TREE ROUTING ECO_ROUTING_BESIDE_HELD_WIRING FINISHING MARGIN_TARGETS CONSTRAINTS" $(E1)/1_synth.v $(ECO1_BASE) \
	  $(ECO1_BASE:.odb=.spef) $(SDC_FILES) $(ECO_SCRIPTS)

$(E2)/eco.hash: $(E2)/1_synth.v $(ECO2_BASE) FORCE
	@$(STAMP) $@ "PLATFORM PLACEMENT CLOCK_TREE ROUTING ECO_ROUTING_BESIDE_HELD_WIRING FINISHING MARGIN_TARGETS CONSTRAINTS" $(E2)/1_synth.v $(ECO2_BASE) \
	  $(ECO2_BASE:.odb=.spef) $(SDC_FILES) $(ECO_SCRIPTS)

$(E1)/design.json: $(RTL_FILES) eco/eco1.patch eco/eco1_bench.patch tools/eco_source.sh
	tools/eco_source.sh 1

$(E2)/design.json: $(RTL_FILES) eco/eco1.patch eco/eco1_bench.patch eco/eco2.patch eco/eco2_bench.patch tools/eco_source.sh
	tools/eco_source.sh 2

# The same recipes serve both ECOs, with N taken from the folder's name.
$(E1)/1_synth.v $(E2)/1_synth.v: %/1_synth.v: %/1_synth.hash %/design.json
	BUILD_DIR=$* DESIGN_JSON=$*/design.json $(YOSYS) -c flow/scripts/1_synth.tcl > $*/1_synth.log 2>&1 \
	  || (tail -20 $*/1_synth.log; exit 1)
	python3 flow/scripts/synth_cells.py $*/1_synth.stat.rpt $*/1_synth.cells.rpt

# The threshold swaps of the base close the last misses, and the change count
# runs again on the written database, which is removed if it is over the
# limits so that make never takes it as built. The ECO stages run at 7
# threads, as the revisions of run 15 were built, because routing repeats
# exactly only at a fixed count.
ECO_THREADS := 7
ECO_OPENROAD := THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS)
$(E1)/6_final.odb: $(E1)/eco.hash
	ECO=1 ECO_BASE=$(ECO1_BASE) BUILD_DIR=$(E1) $(ECO_OPENROAD) flow/scripts/eco.tcl > $(E1)/eco.log 2>&1 \
	  || (tail -20 $(E1)/eco.log; exit 1)
	BUILD_DIR=$(E1) THREADS=$(ECO_THREADS) sh flow/scripts/eco_route.sh $(E1) $(E1)/eco_edits.odb $(E1)/eco_route.odb $(ECO1_BASE) \
	  > $(E1)/eco_route.log 2>&1 || (cat $(E1)/eco_route.log; exit 1)
	ECO=1 BUILD_DIR=$(E1) THREADS=$(ECO_THREADS) sh flow/scripts/eco_slew.sh $(E1) $(ECO1_BASE) \
	  > $(E1)/eco_slew.log 2>&1 || (cat $(E1)/eco_slew.log; exit 1)
	ECO=1 BUILD_DIR=$(E1) $(ECO_OPENROAD) flow/scripts/eco_final.tcl > $(E1)/eco_final.log 2>&1 \
	  || (tail -20 $(E1)/eco_final.log; exit 1)
	BUILD_DIR=$(E1) $(ECO_OPENROAD) flow/scripts/8_slew.tcl > $(E1)/8_slew.log 2>&1 \
	  || (tail -20 $(E1)/8_slew.log; exit 1)
	BUILD_DIR=$(E1) $(ECO_OPENROAD) flow/scripts/8_swap.tcl > $(E1)/8_swap.log 2>&1 \
	  || (tail -20 $(E1)/8_swap.log; exit 1)
	openroad -exit -no_init -python tools/eco_changes.py $(ECO1_BASE) $@ > $(E1)/eco_changes.log 2>&1 \
	  || (cat $(E1)/eco_changes.log; rm -f $@; exit 1)

$(E2)/6_final.odb: $(E2)/eco.hash
	ECO=2 ECO_BASE=$(ECO2_BASE) BUILD_DIR=$(E2) $(ECO_OPENROAD) flow/scripts/eco.tcl > $(E2)/eco.log 2>&1 \
	  || (tail -20 $(E2)/eco.log; exit 1)
	BUILD_DIR=$(E2) THREADS=$(ECO_THREADS) sh flow/scripts/eco_route.sh $(E2) $(E2)/eco_edits.odb $(E2)/eco_route.odb $(ECO2_BASE) \
	  > $(E2)/eco_route.log 2>&1 || (cat $(E2)/eco_route.log; exit 1)
	ECO=2 BUILD_DIR=$(E2) THREADS=$(ECO_THREADS) sh flow/scripts/eco_slew.sh $(E2) $(ECO2_BASE) \
	  > $(E2)/eco_slew.log 2>&1 || (cat $(E2)/eco_slew.log; exit 1)
	ECO=2 BUILD_DIR=$(E2) $(ECO_OPENROAD) flow/scripts/eco_final.tcl > $(E2)/eco_final.log 2>&1 \
	  || (tail -20 $(E2)/eco_final.log; exit 1)
	BUILD_DIR=$(E2) $(ECO_OPENROAD) flow/scripts/8_slew.tcl > $(E2)/8_slew.log 2>&1 \
	  || (tail -20 $(E2)/8_slew.log; exit 1)
	BUILD_DIR=$(E2) $(ECO_OPENROAD) flow/scripts/8_swap.tcl > $(E2)/8_swap.log 2>&1 \
	  || (tail -20 $(E2)/8_swap.log; exit 1)
	openroad -exit -no_init -python tools/eco_changes.py $(ECO2_BASE) $@ > $(E2)/eco_changes.log 2>&1 \
	  || (cat $(E2)/eco_changes.log; rm -f $@; exit 1)

$(E1)/6_final.gds $(E2)/6_final.gds: %/6_final.gds: %/6_final.odb flow/scripts/gds.py
	klayout -zz -rd in_def=$*/6_final.def -rd out_gds=$@ -r flow/scripts/gds.py > $*/8_gds.log 2>&1 \
	  || (tail -20 $*/8_gds.log; exit 1)

# The change count must reject an ECO database with 3% of its cells moved and
# one with 401 cells resized, each on its own limit.
check-eco-changes-bad: $(E1)/6_final.odb
	openroad -exit -no_init -python tools/eco_changes.py $(ECO1_BASE) $(E1)/6_final.odb \
	  --mutate tests/cases/eco_moved_bad.txt > $(E1)/eco_changes_moved.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL .* instances moved" $(E1)/eco_changes_moved.log \
	  || { cat $(E1)/eco_changes_moved.log; echo "ECO CHANGES: 3% moved went unseen"; exit 1; }
	openroad -exit -no_init -python tools/eco_changes.py $(ECO1_BASE) $(E1)/6_final.odb \
	  --mutate tests/cases/eco_resized_bad.txt > $(E1)/eco_changes_resized.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL .* cells added or resized" $(E1)/eco_changes_resized.log \
	  || { cat $(E1)/eco_changes_resized.log; echo "ECO CHANGES: 401 resized went unseen"; exit 1; }

# The clock comparison must fail on a table with one sink moved by 1.5 ps
# against the base, and pass on the base against itself.
.PHONY: check-clock-compare-bad
check-clock-compare-bad: | signoff-pfe
	python3 tools/clock_compare.py $(B)/clock_SS.arrivals.tsv $(B)/clock_SS.arrivals.tsv signoff/pfe_eco1.toml
	awk -f tests/cases/clock_moved_bad.awk $(B)/clock_SS.arrivals.tsv > $(B)/clock_SS.moved.tsv
	python3 tools/clock_compare.py $(B)/clock_SS.arrivals.tsv $(B)/clock_SS.moved.tsv signoff/pfe_eco1.toml \
	  > $(B)/clock_compare_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL  clk_core .*u_queue.* (+1.50)" $(B)/clock_compare_bad.log \
	  || { cat $(B)/clock_compare_bad.log; echo "CLOCK COMPARE: the moved sink went unseen"; exit 1; }

# Clock and scan enable insertion tables of the integration notes, from the
# own checks of the base and the final revision
.PHONY: insertion-table
insertion-table:
	python3 tools/insertion_table.py "$(RUN_LABEL)" doc/clock_insertion.inc base=$(B) "final (ECO 2)=$(E2)"

# HAND-OFF VIEWS
# The views of the base, and of each ECO revision once its folder holds a
# final database, each checked against its own flat timing at every corner.
# The check must then fail on a model with one arc moved and on an abstract
# with an M7 obstruction across the reserved bands.
.PHONY: views
ECO_BUILDS = build/eco1 build/eco2
VIEW_BUILDS = $(B) $(patsubst %/6_final.odb,%,$(wildcard $(ECO_BUILDS:%=%/6_final.odb)))
CHECK_VIEWS = $(OPENROAD) tools/check_views.tcl

views: $(B)/6_final.gds
	@for build in $(filter-out $(VIEW_BUILDS),$(ECO_BUILDS)); do echo "No final database in $$build, so no views for it"; done
	set -e; for build in $(VIEW_BUILDS); do \
	  flow/scripts/views.sh $$build; \
	  for corner in SS TT FF; do \
	    log=$$build/views/check/flat_$$corner.log; \
	    CORNER=$$corner CHECK_STEP=flat BUILD_DIR=$$build $(CHECK_VIEWS) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    log=$$build/views/check/views_$$corner.log; \
	    CORNER=$$corner BUILD_DIR=$$build $(CHECK_VIEWS) > $$log 2>&1 || { grep FAIL $$log; exit 1; }; \
	    tail -1 $$log; \
	  done; \
	done
	awk -f tests/cases/views_bad_lib.awk $(B)/views/pfe_SS.lib > $(B)/views/check/bad_SS.lib
	! CORNER=SS BUILD_DIR=$(B) VIEWS_LIB=$(B)/views/check/bad_SS.lib $(CHECK_VIEWS) > $(B)/views/check/bad_lib.log 2>&1
	grep "page_tready output rise differs" $(B)/views/check/bad_lib.log
	awk -f tests/cases/views_bad_lef.awk $(B)/views/pfe.lef > $(B)/views/check/bad.lef
	! CORNER=SS BUILD_DIR=$(B) VIEWS_LEF=$(B)/views/check/bad.lef $(CHECK_VIEWS) > $(B)/views/check/bad_lef.log 2>&1
	grep "of the reserved M7 bands" $(B)/views/check/bad_lef.log

# ECO SOURCES AND BENCHES
# Each revision's RTL, bench and model are the base's with the ECO patches
# applied to a copy, and its bench runs on that copy.
.PHONY: eco-source eco-bench
eco-source:
	tools/eco_source.sh 1
	tools/eco_source.sh 2

eco-bench: eco-source
	signoff run signoff/pfe_eco1.toml --only lock,design,bench -j 4 --out build/eco_bench_1
	signoff run signoff/pfe_eco2.toml --only lock,design,bench -j 4 --out build/eco_bench_2

early: $(B)/5_place.odb
	signoff run signoff/pfe.toml --early $(B)/5_place.odb --out build/signoff-early

clean:
	rm -rf $(B)/[0-9]_* $(B)/lib $(B)/*.log

FORCE:
