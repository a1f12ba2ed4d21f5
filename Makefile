# ----------------------------------------------------------------------------
# Makefile
# Build, check and sign off the u3ta block
# ----------------------------------------------------------------------------

NUM_CORES ?= 8

include tools/tools.mk

SHELL     := /bin/bash
PYTHON_EXE ?= /opt/eda/bin/python3
KLAYOUT    ?= klayout
FLOW      := build/flow
STAMPS    := build/stamps
SYNTH_DIR := build/synth
NETLIST   := $(SYNTH_DIR)/u3ta.synth.v
CONFIG    := signoff/u3ta.toml

export FLOW_RESULTS := $(FLOW)
export SYNTH_NETLIST := $(NETLIST)

# Routed parasitics come from OpenROAD's extractor, as in sign-off.
export EXTRACT_CMD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

RTL_FILES := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.startswith('macros/')))")
TECH      := flow/tech.tcl flow/rc.tcl flow/dont_use.txt flow/settings.tcl
SDC_FUNC  := constraints/func.sdc /opt/signoff/sdc.tcl
SDC_SHIFT := constraints/shift.sdc /opt/signoff/sdc.tcl
FLOORPLAN := flow/floorplan.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
             flow/pins.tcl flow/scan_swap.tcl
EXTRACTION := flow/extraction.tcl flow/rcx.tcl $(LAYOUT_HOOK_FILES)

.PHONY: FORCE help lint model synth floorplan spares place stitch detail_place \
        cts shift_hold route eco vt_swap final gds views model-check check-placed picture early equiv bench ci signoff clean

help:
	@echo "make ci            landing checks: lock, design, bench, flow to placement, equivalence, early sign-off"
	@echo "make bench         the testbench under the sign-off command"
	@echo "make bench-entries the stalled hub_out case at 32 and 96 tracker entries"
	@echo "make entry-high-water  highest tracker entry over the bench runs, and its failing case"
	@echo "make entry-follow-case  review run with the tracker entry freed under the rebuilder (T1)"
	@echo "make gate-lockstep the twelve runs against a copy with the adapter clock gates open"
	@echo "make fifo-clear-case  receive queue write FIFO cleared at its tail, unit and review run, RTL and mutant"
	@echo "make gate-check    idle run with the gate check of quiet adapters bound in"
	@echo "make clear-sweep   the whole clear_cut run, with the far-side figures"
	@echo "make clear-case    clear_cut run without the cut mark, which must fail"
	@echo "make drop-case     clear_cut run on a copy that sends a cleared adapter's picked packets, which must fail"
	@echo "make retry-case    retry_zero run with the restart at a limit of zero, which must fail"
	@echo "make gate-case     gate check on the RTL and on three copies that must fail it"
	@echo "make twin-restart  two blocks linked back to back: far restart against a picked header, hub pause, far restart in a hub pause"
	@echo "make twin-restart-case  both far restart runs on a copy that sends a cleared adapter's picked packets, which must fail"
	@echo "make bench-cases   clear-case, drop-case, retry-case, gate-case, discard-case and twin-restart-case"
	@echo "make model         the protocol models (needs rumur)"
	@echo "make detail_place  synthesis, floorplan, placement, scan stitching"
	@echo "make gds           clock trees, spare cells, routing, post-route ECO, threshold swap, fill and the merged GDS"
	@echo "make views         hand-off views: GDS, netlist, SPEF, LEF, Liberty, SDC"
	@echo "make model-check   timing models against the routed block, and their failing case"
	@echo "make signoff       every level from RTL to GDS and the whole sign-off"
	@echo "make release-1.3   release 1.3's layout, built from its commit and checked against its checksums"
	@echo "make release-1.3.2 releases 1.3, 1.3.1 and 1.3.2, built the same way"
	@echo "make port-proof    tun_out_error proved equal to release 1.3.2's mark and verdict of each beat, in every cycle after reset"
	@echo "make port-proof-case  the same proof on three copies with a wrong tun_out_error, which must be refuted"
	@echo "make pin-places    the floorplan's pin places, written again from release 1.3's final layout"
	@echo "make metal-eco     a metal-only change on spare cells of the final layout (METAL_* variables)"
	@echo "make metal-case    metal-only change on the final layout with no spare in reach, which must stop"
	@echo "make macro-check   block macro places of the final layout against release 1.3"
	@echo "make macro-case    macro place check on a copy with one macro moved, which must fail"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the hash of its inputs, which is rewritten only when the
# content changes, so a fresh checkout does not redo a finished stage.
INPUTS_synth        := tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) flow/dont_use.txt flow/rc.tcl
INPUTS_floorplan    := $(FLOORPLAN) flow/pin_places.tcl $(NETLIST) $(TECH) $(SDC_FUNC)
INPUTS_place        := flow/place.tcl $(FLOW)/2_6_scan_swap.odb $(TECH) $(SDC_FUNC)
INPUTS_stitch       := flow/scan_stitch.tcl $(FLOW)/3_1_place.odb $(TECH)
INPUTS_detail_place := flow/detail_place.tcl $(FLOW)/3_2_scan_stitch.odb $(TECH) $(SDC_FUNC)
INPUTS_cts          := flow/cts.tcl flow/scan_order.tcl flow/report.tcl $(FLOW)/3_3_detail_place.odb $(TECH) $(SDC_FUNC) \
                       $(LAYOUT_HOOK_FILES)
INPUTS_shift_hold   := flow/shift_hold.tcl flow/report.tcl $(FLOW)/4_1_cts.odb $(TECH) $(SDC_SHIFT)
INPUTS_spares       := flow/spares.tcl $(FLOW)/4_2_shift_hold.odb $(TECH)
INPUTS_route        := flow/route.tcl flow/report.tcl flow/pin_keepouts.tcl $(FLOW)/4_3_spares.odb \
                       $(TECH) $(SDC_FUNC)
INPUTS_eco          := flow/eco.tcl flow/report.tcl flow/pin_keepouts.tcl scripts/eco_changes.py \
                       $(FLOW)/5_2_route.odb $(FLOW)/5_2_route.def $(EXTRACTION) $(TECH) $(SDC_FUNC)
INPUTS_vt_swap      := flow/vt_swap.tcl scripts/eco_changes.py $(FLOW)/5_3_eco.odb $(FLOW)/5_3_eco.spef \
                       $(FLOW)/5_3_eco.def $(EXTRACTION) $(TECH) $(SDC_FUNC)
INPUTS_final        := flow/final.tcl flow/results.tcl flow/report.tcl $(FLOW)/5_4_vt.odb $(FLOW)/5_4_vt.spef $(EXTRACTION) \
                       $(TECH) $(SDC_FUNC)
INPUTS_gds          := flow/gds.py $(FLOW)/6_final.def

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The hash of a stage is taken only after the stage before it is built, or
# make hashes the old database and redoes the stage at the next call.
$(STAMPS)/floorplan.hash:    $(NETLIST)
$(STAMPS)/place.hash:        $(FLOW)/2_6_scan_swap.odb
$(STAMPS)/stitch.hash:       $(FLOW)/3_1_place.odb
$(STAMPS)/detail_place.hash: $(FLOW)/3_2_scan_stitch.odb
$(STAMPS)/cts.hash:          $(FLOW)/3_3_detail_place.odb
$(STAMPS)/shift_hold.hash:   $(FLOW)/4_1_cts.odb
$(STAMPS)/spares.hash:       $(FLOW)/4_2_shift_hold.odb
$(STAMPS)/route.hash:        $(FLOW)/4_3_spares.odb
$(STAMPS)/eco.hash:          $(FLOW)/5_2_route.odb
$(STAMPS)/vt_swap.hash:      $(FLOW)/5_3_eco.odb
$(STAMPS)/final.hash:        $(FLOW)/5_4_vt.odb
$(STAMPS)/gds.hash:          $(FLOW)/6_final.def

# ----------------------------------------------------------------------------
# RTL and protocol models
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module u3ta $(RTL_FILES) macros/fakeram_256x128.sv \
	  macros/fakeregfile_128x64.sv macros/ICGx1_ASAP7_75t_R.sv

MODEL_DIR := build/model
RUMUR_CC  := cc -std=c11 -O2 -mcx16

# $(call murphi,name): explore build/model/name.m, exit 1 on an error
murphi = rumur --threads 8 --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m && \
         $(RUMUR_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread && \
         timeout 300 $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).out

# The liveness and clear runs are cut down, and each switched-off fix must
# fail again, the egress ones on their own check.
model:
	@command -v rumur >/dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	cp model/murphi/u3ta_link.m model/murphi/u3ta_egress.m $(MODEL_DIR)/
	sed 's/CHECK_LIVENESS : false/CHECK_LIVENESS : true/; s/PACKETS       : 5;/PACKETS       : 2;/' \
	  model/murphi/u3ta_link.m > $(MODEL_DIR)/u3ta_link_live.m
	sed 's/CHECK_LIVENESS : false/CHECK_LIVENESS : true/; s/length_t  : 0..2;/length_t  : 0..1;/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_live.m
	sed 's/CLEARS    : 0;/CLEARS    : 1;/; s/length_t  : 0..2;/length_t  : 0..1;/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_clear.m
	sed 's/CLEARS    : 0;/CLEARS    : 1;/; s/PACKETS   : 2;/PACKETS   : 1;/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_clear_one.m
	sed 's/ANSWER_STOPS_REQUEST : true/ANSWER_STOPS_REQUEST : false/; s/RESET_QUIET : true/RESET_QUIET : false/' \
	  model/murphi/u3ta_link.m > $(MODEL_DIR)/u3ta_link_doc.m
	sed 's/ANSWER_STOPS_REQUEST : true/ANSWER_STOPS_REQUEST : false/' \
	  model/murphi/u3ta_link.m > $(MODEL_DIR)/u3ta_link_quiet_only.m
	sed 's/RESET_QUIET : true/RESET_QUIET : false/' \
	  model/murphi/u3ta_link.m > $(MODEL_DIR)/u3ta_link_stop_only.m
	sed 's/READ_WAITS_FOR_WRITE : true/READ_WAITS_FOR_WRITE : false/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_nowait.m
	sed 's/LAUNCH_HOLDS_ENTRY : true/LAUNCH_HOLDS_ENTRY : false/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_nohold.m
	sed 's/ACCEPT_FREES_ENTRY : true/ACCEPT_FREES_ENTRY : false/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_wordfree.m
	sed 's/STATE_FROM_ARRAY : true/STATE_FROM_ARRAY : false/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_hit.m
	sed 's/ENTRIES   : 4;/ENTRIES   : 3;/' \
	  model/murphi/u3ta_egress.m > $(MODEL_DIR)/u3ta_egress_short.m
	for name in u3ta_link u3ta_link_live u3ta_egress u3ta_egress_live u3ta_egress_clear u3ta_egress_clear_one; do \
	  $(call murphi,$$name) || { echo "model $$name failed"; exit 1; }; \
	done
	for name in u3ta_link_doc u3ta_link_quiet_only u3ta_link_stop_only u3ta_egress_nowait; do \
	  if $(call murphi,$$name); then echo "model $$name passed but must fail"; exit 1; fi; \
	done
	for run in "nohold:follows only its own" "wordfree:still holding its tracker entry" \
	           "hit:without its data" "short:refused for want of a tracker entry"; do \
	  name=u3ta_egress_$${run%%:*}; \
	  if $(call murphi,$$name); then echo "model $$name passed but must fail"; exit 1; fi; \
	  grep -q "$${run#*:}" $(MODEL_DIR)/$$name.out || { echo "model $$name failed on another check"; exit 1; }; \
	done
	@echo "MODEL PASS"

# ----------------------------------------------------------------------------
# Synthesis and placement
# ----------------------------------------------------------------------------

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.hash | $(INPUTS_synth)
	@mkdir -p $(SYNTH_DIR)
	$(call SYNTH_CMD,u3ta,$(RTL_FILES),constraints/func.sdc,$@) > $(SYNTH_DIR)/synth.log 2>&1

floorplan: $(FLOW)/2_6_scan_swap.odb
$(FLOW)/2_6_scan_swap.odb: $(STAMPS)/floorplan.hash | $(INPUTS_floorplan)
	@mkdir -p $(FLOW)/logs
	for script in $(FLOORPLAN); do \
	  $(PNR_CMD) $$script > $(FLOW)/logs/$$(basename $$script .tcl).log 2>&1 || exit 1; \
	done

place: $(FLOW)/3_1_place.odb
$(FLOW)/3_1_place.odb: $(STAMPS)/place.hash | $(INPUTS_place)
	$(PNR_CMD) flow/place.tcl > $(FLOW)/logs/place.log 2>&1

stitch: $(FLOW)/3_2_scan_stitch.odb
$(FLOW)/3_2_scan_stitch.odb: $(STAMPS)/stitch.hash | $(INPUTS_stitch)
	$(PNR_CMD) flow/scan_stitch.tcl > $(FLOW)/logs/scan_stitch.log 2>&1

detail_place: $(FLOW)/3_3_detail_place.odb
$(FLOW)/3_3_detail_place.odb: $(STAMPS)/detail_place.hash | $(INPUTS_detail_place)
	$(PNR_CMD) flow/detail_place.tcl > $(FLOW)/logs/detail_place.log 2>&1

# ----------------------------------------------------------------------------
# Clock trees, routing and GDS
# ----------------------------------------------------------------------------

cts: $(FLOW)/4_1_cts.odb
$(FLOW)/4_1_cts.odb: $(STAMPS)/cts.hash | $(INPUTS_cts)
	$(PNR_CMD) flow/cts.tcl > $(FLOW)/logs/cts.log 2>&1

shift_hold: $(FLOW)/4_2_shift_hold.odb
$(FLOW)/4_2_shift_hold.odb: $(STAMPS)/shift_hold.hash | $(INPUTS_shift_hold)
	$(PNR_CMD) flow/shift_hold.tcl > $(FLOW)/logs/shift_hold.log 2>&1

# Spare cell groups in the rows left free after the clock tree
spares: $(FLOW)/4_3_spares.odb
$(FLOW)/4_3_spares.odb: $(STAMPS)/spares.hash | $(INPUTS_spares)
	$(PNR_CMD) flow/spares.tcl > $(FLOW)/logs/spares.log 2>&1

# The DEF and the parasitics are written in the same run as the database.
route: $(FLOW)/5_2_route.odb
$(FLOW)/5_2_route.odb: $(STAMPS)/route.hash | $(INPUTS_route)
	$(PNR_CMD) flow/route.tcl > $(FLOW)/logs/route.log 2>&1
$(FLOW)/5_2_route.def $(FLOW)/5_2_route.spef: $(FLOW)/5_2_route.odb ;

# Post-route repair, then the list of what it changed against the routed
# block, which fails on a moved cell or a rerouted net that it did not touch
eco: $(FLOW)/5_3_eco.odb
$(FLOW)/5_3_eco.odb: $(STAMPS)/eco.hash | $(INPUTS_eco)
	$(PNR_CMD) flow/eco.tcl > $(FLOW)/logs/eco.log 2>&1
	python3 scripts/eco_changes.py $(FLOW)/5_2_route.def $(FLOW)/5_3_eco.def \
	  > $(FLOW)/reports/eco_changes.txt || { tail -1 $(FLOW)/reports/eco_changes.txt; rm $@; exit 1; }

# Higher threshold masters where timing allows, at SS and FF for timing and
# TT for leakage. The change list against the ECO may then show resized
# cells only: no cell added, removed or moved, and no net added, removed or
# rerouted.
vt_swap: $(FLOW)/5_4_vt.odb
$(FLOW)/5_4_vt.odb: $(STAMPS)/vt_swap.hash | $(INPUTS_vt_swap)
	CORNERS='slow fast typical' $(PNR_CMD) flow/vt_swap.tcl > $(FLOW)/logs/vt_swap.log 2>&1
	python3 scripts/eco_changes.py $(FLOW)/5_3_eco.def $(FLOW)/5_4_vt.def > $(FLOW)/reports/vt_changes.txt && \
	awk '$$1 ~ /^(Cells|Nets)$$/ && $$2 ~ /^(added|removed|moved|rerouted)$$/ { rows++; if ($$3 != 0) bad = 1 } \
	  END { exit rows != 6 || bad }' $(FLOW)/reports/vt_changes.txt || \
	  { echo "vt_swap: more than masters changed, see $(FLOW)/reports/vt_changes.txt"; rm $@; exit 1; }
$(FLOW)/5_4_vt.def $(FLOW)/5_4_vt.spef: $(FLOW)/5_4_vt.odb ;

# The DEF and the netlist are written in the same run as the database.
final: $(FLOW)/6_final.odb
$(FLOW)/6_final.odb: $(STAMPS)/final.hash | $(INPUTS_final)
	$(PNR_CMD) flow/final.tcl > $(FLOW)/logs/final.log 2>&1
$(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/6_final.odb ;

gds: $(FLOW)/6_final.gds
$(FLOW)/6_final.gds: $(STAMPS)/gds.hash | $(INPUTS_gds)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW)/6_final.def -rd gds_file=$@ \
	  > $(FLOW)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One layout session for each corner's timing model and one for each mode
# and corner's constraints. GDS and parasitics are the final stage's own.
# The kit has one set of extraction rules, so both SPEF files are the same
# extraction, named by the corner that reads them.
VIEWS        ?= build/views
VIEWS_WORK   ?= $(VIEWS)_work
VIEW_CORNERS := slow fast
VIEW_MACROS  := fakeram_256x128 fakeregfile_128x64
INPUTS_views := flow/views.tcl flow/view_sdc.tcl $(FLOW)/6_final.odb $(FLOW)/6_final.gds \
                $(TECH) $(SDC_FUNC) $(SDC_SHIFT)
$(STAMPS)/views.hash: $(FLOW)/6_final.gds

# $(call VIEWS_RECIPE,flow results,views,views work)
define VIEWS_RECIPE
@mkdir -p $(2) $(3)/logs
for corner in $(VIEW_CORNERS); do \
  FLOW_RESULTS=$(1) VIEWS_RESULTS=$(2) VIEWS_WORK=$(3) CORNERS=$$corner \
    $(PNR_CMD) flow/views.tcl > $(3)/logs/views_$$corner.log 2>&1 || exit 1; \
  for mode in func shift; do \
    FLOW_RESULTS=$(1) VIEWS_RESULTS=$(2) VIEWS_WORK=$(3) CORNERS=$$corner VIEW_MODE=$$mode \
      $(PNR_CMD) flow/view_sdc.tcl > $(3)/logs/view_sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
  done; \
  cp $(1)/6_final.spef $(2)/u3ta_$$corner.spef; \
done
cp $(1)/6_final.gds $(2)/u3ta.gds
$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  missing = [name for name in sys.argv[2:] if not layout.has_cell(name)]; \
  sys.exit("GDS has no cell " + ", ".join(missing) if missing else 0)' $(2)/u3ta.gds $(VIEW_MACROS)
endef

views: $(VIEWS)/u3ta.lef
$(VIEWS)/u3ta.lef: $(STAMPS)/views.hash | $(INPUTS_views)
	$(call VIEWS_RECIPE,$(FLOW),$(VIEWS),$(VIEWS_WORK))

# Liberty model against the block's own timing at each corner, table in
# $(MODEL_CHECK_WORK)/model_check.rst
MODEL_CHECK_WORK ?= build/model_check

model-check: $(VIEWS)/u3ta.lef
	PNR_CMD='$(PNR_CMD)' FLOW_RESULTS=$(FLOW) VIEWS_RESULTS=$(VIEWS) MODEL_CHECK_WORK=$(MODEL_CHECK_WORK) \
	  python3 scripts/model_check.py
	PNR_CMD='$(PNR_CMD)' FLOW_RESULTS=$(FLOW) VIEWS_RESULTS=$(VIEWS) MODEL_CHECK_WORK=$(MODEL_CHECK_WORK)/case \
	  tests/cases/model_arc_scaled/run.sh

# Flow slack against sign-off slack on the worst hundred endpoints of each
# side at SS setup and FF hold, read as the threshold swap reads the layout.
# SIGNOFF_TIMING names the func timing folder of a sign-off run on the same
# layout. The case drops one endpoint from the flow's list, which must fail.
GAP_DIR        ?= build/timing_gap
SIGNOFF_TIMING ?= build/signoff/u3ta/timing/func

.PHONY: timing-gap timing-gap-case
timing-gap: $(FLOW)/6_final.odb
	@mkdir -p $(GAP_DIR)
	GAP_DIR=$(GAP_DIR) CORNERS='slow fast typical' $(PNR_CMD) scripts/timing_gap.tcl > $(GAP_DIR)/flow.log 2>&1 || \
	  { tail -3 $(GAP_DIR)/flow.log; exit 1; }
	python3 scripts/timing_gap.py --signoff $(SIGNOFF_TIMING) --flow $(GAP_DIR) --tsv $(GAP_DIR)/timing_gap.tsv \
	  > $(GAP_DIR)/timing_gap.txt; status=$$?; cat $(GAP_DIR)/timing_gap.txt; exit $$status

timing-gap-case:
	GAP_DIR=$(GAP_DIR) SIGNOFF_TIMING=$(SIGNOFF_TIMING) tests/cases/timing_gap_end_missing/run.sh

check-placed: $(FLOW)/3_3_detail_place.odb
	$(PNR_CMD) scripts/check_placed.tcl
	for case in tests/cases/{macro_rotated,pin_wrong_edge,outline_row_removed}/run.sh; do PNR_CMD='$(PNR_CMD)' $$case || exit 1; done

# Picture of the routed layout, committed for the README
picture: $(FLOW)/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/6_final.def doc/images/layout.png routed

# ----------------------------------------------------------------------------
# Equivalence and early sign-off
# ----------------------------------------------------------------------------

EQUIV_DIR := build/equiv

# The last netlist of the flow against the RTL, in functional mode
equiv: $(FLOW)/3_3_detail_place.odb
	$(call EQUIV_SCAN_JOB,$(EQUIV_DIR),u3ta,$(FLOW)/3_3_detail_place.v,$(RTL_FILES),core_clk ring_clk,$(SYNTH_DIR))
	$(call EQUIV_CMD,$(EQUIV_DIR)) > $(CURDIR)/$(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log

early: $(FLOW)/3_3_detail_place.odb
	signoff run $(CONFIG) --early $(FLOW)/3_3_detail_place.def -j $(NUM_CORES) --out build/signoff/early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The testbench, its mutants and its coverage, as every landing runs them
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/ci

# The stalled hub_out case at the smallest and the largest accepted tracker
# size. Both builds must ask for no credited packet again and give the same
# hub_out rate. Sign-off cannot run this, because its bench keeps the design's
# parameters, so the testbench passes its own only under BENCH_ENTRIES. The
# simulator's closing lines start with "- " and follow the verdict.
ENTRIES_DIR   := build/bench_entries
ENTRIES_FILES := $(RTL_FILES) macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/ICGx1_ASAP7_75t_R.sv \
                 $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
ENTRIES_RATES := stalled_hub_out_beats_per_cycle stalled_hub_out_packets_per_cycle

.PHONY: bench-entries
bench-entries:
	@mkdir -p $(ENTRIES_DIR)
	for entries in 32 96; do \
	  $(call VERILATE_CMD,u3ta_tb,-DBENCH_ENTRIES -GREORDER_ENTRIES=$$entries $(ENTRIES_FILES),$(ENTRIES_DIR)/obj_$$entries) \
	    --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
	    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' > $(ENTRIES_DIR)/build_$$entries.log 2>&1 || exit 1; \
	  $(ENTRIES_DIR)/obj_$$entries/u3ta_tb +test=stalled_hub_out +period_ns=0.943 > $(ENTRIES_DIR)/run_$$entries.log 2>&1; \
	  grep '^FIGURE' $(ENTRIES_DIR)/run_$$entries.log | sed "s/^/$$entries entries: /"; \
	done
	for entries in 32 96; do \
	  grep -v '^- ' $(ENTRIES_DIR)/run_$$entries.log | tail -1 | grep -qx 'BENCH PASS' && \
	    grep -qx 'FIGURE credited_drops 0' $(ENTRIES_DIR)/run_$$entries.log || \
	    { echo "bench-entries: the run at $$entries entries failed, see $(ENTRIES_DIR)/run_$$entries.log"; exit 1; }; \
	done
	for figure in $(ENTRIES_RATES); do \
	  small=$$(grep "^FIGURE $$figure " $(ENTRIES_DIR)/run_32.log); \
	  large=$$(grep "^FIGURE $$figure " $(ENTRIES_DIR)/run_96.log); \
	  [ -n "$$small" ] && [ "$$small" = "$$large" ] || { echo "bench-entries: $$figure differs between 32 and 96 entries"; exit 1; }; \
	done
	@echo "bench-entries: no credited drop and the same hub_out rate at 32 and 96 entries"

# Highest tracker entry allocated and most live entries over the twelve runs,
# from a monitor bound into the tracker. Sign-off cannot run this, because its
# bench may not reach inside the design. Then the case with a limit of 1.
HIGH_WATER_DIR   := build/highwater
HIGH_WATER_BUILD  = $(call VERILATE_CMD,u3ta_tb,$(ENTRIES_FILES) tb/u3ta_entry_monitor.sv,$(HIGH_WATER_DIR)/obj) \
                    --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
                    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'
ENTRY_LIMIT      ?= 16
LIVE_LIMIT       ?= 17
HIGH_WATER_ENV    = HIGH_WATER_BUILD="$(HIGH_WATER_BUILD)" HIGH_WATER_BENCH=$(HIGH_WATER_DIR)/obj/u3ta_tb

.PHONY: entry-high-water
entry-high-water:
	$(HIGH_WATER_ENV) HIGH_WATER_DIR=$(HIGH_WATER_DIR) ENTRY_LIMIT=$(ENTRY_LIMIT) LIVE_LIMIT=$(LIVE_LIMIT) \
	  scripts/entry_high_water.sh
	$(HIGH_WATER_ENV) ENTRY_CASE_DIR=$(HIGH_WATER_DIR)/entry_limit_low tests/cases/entry_limit_low/run.sh

# ----------------------------------------------------------------------------
# Bench runs outside sign-off, and their cases
# ----------------------------------------------------------------------------

# Each target builds the bench without optimization in a folder of its own,
# either on rtl/ or on a copy of it changed by a patch, which must apply
# without fuzz. The simulator's closing lines start with "- " and follow the
# verdict.
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# $(call CASE_BENCH,folder,files) builds folder/obj/u3ta_tb
CASE_BENCH = $(call VERILATE_CMD,u3ta_tb,$(2),$(1)/obj) \
             --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
             -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }

# $(call CASE_COPY,folder,patch) and $(call CASE_FILES,folder)
CASE_COPY  = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
             patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2) > $(1)/patch.log || { cat $(1)/patch.log; exit 1; }
CASE_FILES = $(patsubst rtl/%,$(1)/rtl/%,$(ENTRIES_FILES))

# $(call VERDICT,log)
VERDICT = grep -v '^- ' $(1) | tail -1

BENCH_RUNS_DIR  := build/bench_runs
CLEAR_CASE_DIR  := build/tests/clear_mark_removed
DROP_CASE_DIR   := build/tests/clear_drop_removed
RETRY_CASE_DIR  := build/tests/retry_limit_zero_removed
DISCARD_CASE_DIR := build/tests/discard_state_without_pop
GATE_CASE_DIR   := build/tests/gate_close_mutants

.PHONY: gate-check clear-sweep clear-case drop-case retry-case gate-case discard-case bench-cases twin-restart \
        twin-restart-case

# One build serves the gate check and the clear sweep. Sign-off builds its
# bench without any reach into the design, so the gate monitor is built
# only here.
$(BENCH_RUNS_DIR)/obj/u3ta_tb: $(ENTRIES_FILES) tb/u3ta_gate_check.sv
	@mkdir -p $(BENCH_RUNS_DIR)
	$(call CASE_BENCH,$(BENCH_RUNS_DIR),$(ENTRIES_FILES) tb/u3ta_gate_check.sv)

# The idle run with the gate check of quiet adapters bound into u3ta
gate-check: $(BENCH_RUNS_DIR)/obj/u3ta_tb
	timeout 120 $< +test=idle +period_ns=$(BENCH_PERIOD) > $(BENCH_RUNS_DIR)/idle.log 2>&1; \
	  status=$$?; grep -E '^(CHECK|NOTE) gate_' $(BENCH_RUNS_DIR)/idle.log; $(call VERDICT,$(BENCH_RUNS_DIR)/idle.log); \
	  [ $$status -eq 0 ] && [ "$$($(call VERDICT,$(BENCH_RUNS_DIR)/idle.log))" = "BENCH PASS" ] && \
	  grep -Eq '^CHECK gate_idle_closed +passed [1-9]' $(BENCH_RUNS_DIR)/idle.log && \
	  grep -Eq '^CHECK gate_adapter_done_closed +passed [1-9]' $(BENCH_RUNS_DIR)/idle.log || \
	  { echo "gate-check: the idle run failed, see $(BENCH_RUNS_DIR)/idle.log"; exit 1; }

# The whole clear_cut sweep, of which the twelve sign-off runs hold only every
# sixth cycle, at the end of the review run. The unoptimized build takes
# about 30 s on a loaded machine, where sign-off's takes a few.
clear-sweep: $(BENCH_RUNS_DIR)/obj/u3ta_tb
	timeout 90 $< +test=clear_cut +period_ns=$(BENCH_PERIOD) > $(BENCH_RUNS_DIR)/clear_cut.log 2>&1; \
	  status=$$?; grep -E '^(CHECK (far_|clear_cut_|clear_drop)|FIGURE (far_|clear_drop_))' $(BENCH_RUNS_DIR)/clear_cut.log; \
	  $(call VERDICT,$(BENCH_RUNS_DIR)/clear_cut.log); \
	  [ $$status -eq 0 ] && [ "$$($(call VERDICT,$(BENCH_RUNS_DIR)/clear_cut.log))" = "BENCH PASS" ] && \
	  [ "$$(grep -c '^FIGURE far_' $(BENCH_RUNS_DIR)/clear_cut.log)" -eq 3 ] && \
	  grep -Eq '^CHECK clear_drop +passed [1-9]' $(BENCH_RUNS_DIR)/clear_cut.log && \
	  grep -Eq '^FIGURE clear_drop_started [1-9]' $(BENCH_RUNS_DIR)/clear_cut.log || \
	  { echo "clear-sweep: the clear_cut run failed, see $(BENCH_RUNS_DIR)/clear_cut.log"; exit 1; }

# Two blocks linked back to back, tun_out of each to tun_in of the other.
# The restart run must deliver only the packet sent after a far restart, the
# pause run must keep the grants of adapters 1 to 3 while the hub pauses
# inside a payload, and the paused_restart run must answer a far restart at
# once while a segment of another adapter waits in such a pause. The bench is
# built with four jobs, whatever NUM_CORES.
TWIN_DIR      := build/twin_restart
TWIN_CASE_DIR := build/tests/stale_drop_removed
TWIN_RUNS     := restart pause paused_restart
TWIN_JOBS     := 4
TWIN_SOURCE   := tests/cases/twin_restart/twin_restart_tb.sv
TWIN_FILES    := $(RTL_FILES) macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv macros/ICGx1_ASAP7_75t_R.sv \
                 model/u3ta_model.sv tb/u3ta_tb_pkg.sv $(TWIN_SOURCE)

# $(call TWIN_BENCH,folder,files) builds folder/obj/twin_restart_tb
TWIN_BENCH = $(call VERILATE_CMD,twin_restart_tb,$(2),$(1)/obj) \
             --output-split-cfuncs 1000 --output-groups $(TWIN_JOBS) --build-jobs $(TWIN_JOBS) \
             -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }

# $(call TWIN_VERDICT,log) prints the verdict line of a run
TWIN_VERDICT = grep -E '^TWIN (PASS|FAIL)' $(1) | tail -1

$(TWIN_DIR)/obj/twin_restart_tb: $(TWIN_FILES)
	@mkdir -p $(TWIN_DIR)
	$(call TWIN_BENCH,$(TWIN_DIR),$(TWIN_FILES))

twin-restart: $(TWIN_DIR)/obj/twin_restart_tb
	for test in $(TWIN_RUNS); do \
	  timeout 60 $< +test=$$test > $(TWIN_DIR)/$$test.log 2>&1; \
	  status=$$?; grep -E '^CHECK' $(TWIN_DIR)/$$test.log; $(call TWIN_VERDICT,$(TWIN_DIR)/$$test.log); \
	  [ $$status -eq 0 ] && [ "$$($(call TWIN_VERDICT,$(TWIN_DIR)/$$test.log))" = "TWIN PASS" ] || \
	    { echo "twin-restart: the $$test run failed, see $(TWIN_DIR)/$$test.log"; exit 1; }; \
	done

# A copy that sends a cleared adapter's picked packets after the clear, with
# no grant hold, must fail both far restart runs on order or delivery: the
# answer overtakes the picked header, and block B takes that header as the
# first packet of the new link and drops the fresh one as a duplicate.
twin-restart-case:
	$(call CASE_COPY,$(TWIN_CASE_DIR),tests/cases/twin_restart/stale_drop_removed.patch)
	$(call TWIN_BENCH,$(TWIN_CASE_DIR),$(patsubst rtl/%,$(TWIN_CASE_DIR)/rtl/%,$(TWIN_FILES)))
	timeout 60 $(TWIN_CASE_DIR)/obj/twin_restart_tb +test=restart > $(TWIN_CASE_DIR)/restart.log 2>&1; \
	  status=$$?; grep -E '^CHECK' $(TWIN_CASE_DIR)/restart.log; $(call TWIN_VERDICT,$(TWIN_CASE_DIR)/restart.log); \
	  [ $$status -ne 0 ] && $(call TWIN_VERDICT,$(TWIN_CASE_DIR)/restart.log) | grep -q '^TWIN FAIL' && \
	  grep -Eq '^CHECK twin_staged +passed' $(TWIN_CASE_DIR)/restart.log && \
	  grep -Eq '^CHECK twin_answer_order +FAILED' $(TWIN_CASE_DIR)/restart.log && \
	  grep -Eq '^CHECK twin_delivery +FAILED' $(TWIN_CASE_DIR)/restart.log && \
	  ! grep -q '^CHECK twin_watchdog' $(TWIN_CASE_DIR)/restart.log || \
	  { echo "twin-restart-case: the restart run did not fail on its order and delivery, see $(TWIN_CASE_DIR)/restart.log"; exit 1; }
	timeout 60 $(TWIN_CASE_DIR)/obj/twin_restart_tb +test=paused_restart > $(TWIN_CASE_DIR)/paused_restart.log 2>&1; \
	  status=$$?; grep -E '^CHECK' $(TWIN_CASE_DIR)/paused_restart.log; $(call TWIN_VERDICT,$(TWIN_CASE_DIR)/paused_restart.log); \
	  [ $$status -ne 0 ] && $(call TWIN_VERDICT,$(TWIN_CASE_DIR)/paused_restart.log) | grep -q '^TWIN FAIL' && \
	  grep -Eq '^CHECK twin_resend_staged +passed' $(TWIN_CASE_DIR)/paused_restart.log && \
	  grep -Eq '^CHECK twin_resend_order +FAILED' $(TWIN_CASE_DIR)/paused_restart.log && \
	  grep -Eq '^CHECK twin_paused_delivery +FAILED' $(TWIN_CASE_DIR)/paused_restart.log && \
	  ! grep -q '^CHECK twin_watchdog' $(TWIN_CASE_DIR)/paused_restart.log || \
	  { echo "twin-restart-case: the paused_restart run did not fail on its order and delivery, see $(TWIN_CASE_DIR)/paused_restart.log"; exit 1; }
	@echo "twin-restart-case: both far restart runs fail when a cleared adapter's picked packets are sent"

# The cases of these runs, each of which must fail
bench-cases: clear-case drop-case retry-case gate-case discard-case twin-restart-case

# $(call RUN_CASE,folder,patch,run,seconds,check,shown,target) runs one run
# on the patched copy, which must fail on check within the given seconds.
define RUN_CASE
$(call CASE_COPY,$(1),$(2))
$(call CASE_BENCH,$(1),$(call CASE_FILES,$(1)))
timeout $(4) $(1)/obj/u3ta_tb +test=$(3) +period_ns=$(BENCH_PERIOD) > $(1)/run.log 2>&1 || true
grep -E '$(6)' $(1)/run.log || true
$(call VERDICT,$(1)/run.log) | grep -q '^BENCH FAIL' && \
  grep -Eq '^CHECK $(5) +FAILED' $(1)/run.log && \
  ! grep -q '^CHECK watchdog' $(1)/run.log || \
  { echo "$(7): the $(3) run did not fail on $(5), see $(1)/run.log"; exit 1; }
endef

# Without the cut mark on tun_out_error, the clear_cut run must fail on the
# far-side segment check.
clear-case:
	$(call RUN_CASE,$(CLEAR_CASE_DIR),tests/cases/clear_mark_removed/tx_queue.patch,clear_cut,90,far_segment,^(CHECK (far_|clear_cut_|tun_out_)|FIGURE far_),clear-case)
	@echo "clear-case: the clear_cut run fails on far_segment without the cut mark"

# On the copy that sends a cleared adapter's picked packets, the clear_cut run
# must fail on the clear drop check at tun_out.
drop-case:
	$(call RUN_CASE,$(DROP_CASE_DIR),tests/cases/twin_restart/stale_drop_removed.patch,clear_cut,90,clear_drop,^(CHECK (far_|clear_cut_|clear_drop)|FIGURE (far_|clear_drop_)),drop-case)
	@echo "drop-case: the clear_cut run fails on clear_drop when a cleared adapter's picked packets are sent"

# With the restart at a RETRY_LIMIT of zero put back, the retry_zero run must
# fail on its own checks.
retry-case:
	$(call CASE_COPY,$(RETRY_CASE_DIR),tests/cases/retry_limit_zero_removed/credit_mgr.patch)
	$(call CASE_BENCH,$(RETRY_CASE_DIR),$(call CASE_FILES,$(RETRY_CASE_DIR)))
	timeout 120 $(RETRY_CASE_DIR)/obj/u3ta_tb +test=retry_zero +period_ns=$(BENCH_PERIOD) > $(RETRY_CASE_DIR)/run.log 2>&1 || true
	grep -E '^CHECK retry_' $(RETRY_CASE_DIR)/run.log || true
	$(call VERDICT,$(RETRY_CASE_DIR)/run.log) | grep -q '^BENCH FAIL' && \
	  grep -Eq '^CHECK retry_zero_no_restart +FAILED' $(RETRY_CASE_DIR)/run.log && \
	  grep -Eq '^CHECK retry_zero_status +FAILED' $(RETRY_CASE_DIR)/run.log || \
	  { echo "retry-case: the retry_zero run did not fail on its checks, see $(RETRY_CASE_DIR)/run.log"; exit 1; }
	@echo "retry-case: the retry_zero run fails with the restart at a limit of zero"

# On a copy whose ingress loads its discard state at every beat it takes and
# from a header left in an empty skid entry, the errors run must fail on the
# counts of the discarded payloads around hub_in pauses, with every pause
# placed.
discard-case:
	$(call RUN_CASE,$(DISCARD_CASE_DIR),tests/cases/discard_state_without_pop/ingress.patch,errors,120,ig_discard_pause_counts,^(CHECK (ig_discard_|counter_ig_)|FIGURE ig_discard_),discard-case)
	grep -Eq '^CHECK ig_discard_pause_placed +passed' $(DISCARD_CASE_DIR)/run.log || \
	  { echo "discard-case: the errors run did not place every pause, see $(DISCARD_CASE_DIR)/run.log"; exit 1; }
	@echo "discard-case: the errors run fails on the discard counts around hub_in pauses"

# The gate check on rtl/ and on three changed copies, two builds at a time
# with two jobs each
gate-case:
	GATE_CASE_SRC=. GATE_CASE_DIR=$(GATE_CASE_DIR) GATE_CASE_JOBS=2 \
	  GATE_CASE_VERILATE="$(call VERILATE_CMD,u3ta_tb,,obj) --output-split-cfuncs 1000 --output-groups 2 \
	    --build-jobs 2 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0" \
	  tests/cases/gate_close_mutants/run.sh

# The review run on a copy of the RTL whose tracker frees a written entry
# while the rebuilder still follows it (review case T1). An RTL assertion
# must stop the run, and with assertions off a T1 check must fail. The bench
# is compiled without optimization, because at -O1 its build took ten minutes
# against one, and the run takes seconds either way.
FOLLOW_CASE_DIR  ?= build/tests/entry_follow_removed
FOLLOW_CASE_BUILD = $(call VERILATE_CMD,u3ta_tb,$(patsubst rtl/%,$(FOLLOW_CASE_DIR)/rtl/%,$(ENTRIES_FILES)),$(FOLLOW_CASE_DIR)/obj) \
                    --x-initial unique --x-assign unique \
                    --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
                    -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

.PHONY: entry-follow-case
entry-follow-case:
	FOLLOW_CASE_BUILD="$(FOLLOW_CASE_BUILD)" FOLLOW_CASE_DIR=$(FOLLOW_CASE_DIR) tests/cases/entry_follow_removed/run.sh

# The twelve runs with a copy of the design bound in whose eight adapter clock
# gates are forced open, and every output compared in every cycle. Then the
# case with one adapter gate of the design shut, which must fail. Set
# GATE_LOCKSTEP_ROOT to check the design of another checkout. The bench is
# built without optimization, because two copies of the design took 13 min
# to build at -O1 and run in seconds either way.
GATE_LOCKSTEP_DIR     ?= build/gate_lockstep
GATE_LOCKSTEP_VERILATE = $(call VERILATE_CMD,u3ta_tb,,$(GATE_LOCKSTEP_DIR)/obj) \
                         --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
                         -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

.PHONY: gate-lockstep
gate-lockstep:
	GATE_LOCKSTEP_VERILATE="$(GATE_LOCKSTEP_VERILATE)" GATE_LOCKSTEP_DIR=$(GATE_LOCKSTEP_DIR) \
	  GATE_LOCKSTEP_JOBS=$(NUM_CORES) tests/cases/gate_lockstep/run.sh

# Unit testbench of the receive queue, which clears adapter 1 in the cycle
# that writes an adapter-0 beat over an old adapter-1 word at the write FIFO
# tail, then the review run of the testbench with a monitor that counts such
# clears. Both must pass on the RTL and fail on a copy whose clear drops that
# beat. The object folders are relative, because the script builds each copy
# in its own folder. The testbench is built without optimization, as for the
# other cases.
FIFO_CLEAR_DIR     ?= build/fifo_clear_case
FIFO_CLEAR_VERILATE = $(call VERILATE_CMD,fifo_clear_tail_tb,,obj) --build-jobs 2 --verilate-jobs 2
FIFO_CLEAR_BENCH_VERILATE = $(call VERILATE_CMD,u3ta_tb,,obj) --x-initial unique --x-assign unique \
                            --output-split-cfuncs 1000 --output-groups $(NUM_CORES) --build-jobs $(NUM_CORES) \
                            -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

.PHONY: fifo-clear-case
fifo-clear-case:
	FIFO_CLEAR_VERILATE="$(FIFO_CLEAR_VERILATE)" FIFO_CLEAR_BENCH_VERILATE="$(FIFO_CLEAR_BENCH_VERILATE)" \
	  FIFO_CLEAR_DIR=$(FIFO_CLEAR_DIR) tests/cases/fifo_clear_tail/run.sh

# Survivors of the mutants check proved equal at unit level, two proofs side
# by side with two engines each. Any proof that does not end proven fails.
MUTANT_PROOF_DIR ?= build/mutant_proofs

.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proof.py --work $(MUTANT_PROOF_DIR) --jobs 2 0 19 23 20 11 3 6 17

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check takes the final layout once it exists, and the placed one before.
OWN_NETLIST := $(firstword $(wildcard $(FLOW)/6_final.v) $(FLOW)/3_3_detail_place.v)
OWN_LAYOUT  := $(firstword $(wildcard $(FLOW)/6_final.def) $(FLOW)/3_3_detail_place.def)
OWN_TREE    := $(lastword $(sort $(wildcard $(FLOW)/[456]_*.odb)))
OWN_CHECKS  := scan-shift reset-xcheck slvt-share clock-skew idle-power spare-distance
OWN_CASES   := scan_link_cut reset_output_unreset slvt_renamed skew_threshold idle_power_threshold \
               eco_cell_moved power_breakdown_gate_missing power_breakdown_corner_mixed spare_group_removed
OWN_ENV     := PNR_CMD='$(PNR_CMD)' SIM='$(SIM)' SIM_ACTIVITY='$(SIM_ACTIVITY)' \
               SIM_GATE='$(call SIM_GATE_CMD,scan_shift_tb,,1)' \
               SIM_RTL='$(call SIM_CMD,reset_xcheck_tb,,1)'

SKEW_MAX_PS   ?= 80
SLVT_MAX_PCT  ?= 35
POWER_MAX_PCT ?= 15
SPARE_MAX_UM  ?= 32

.PHONY: own-checks own-cases $(OWN_CHECKS)

scan-shift:
	$(OWN_ENV) SCAN_NETLIST=$(OWN_NETLIST) SCAN_REPORT=$(FLOW)/reports/scan_chains.txt scripts/scan_shift.sh

reset-xcheck:
	$(OWN_ENV) scripts/reset_xcheck.sh

slvt-share:
	python3 scripts/slvt_share.py $(OWN_LAYOUT) --max-pct $(SLVT_MAX_PCT)

clock-skew:
	$(OWN_ENV) SKEW_DB=$(OWN_TREE) SKEW_MAX_PS=$(SKEW_MAX_PS) scripts/clock_skew.sh

# Nearest spare of each type from every logic cell
spare-distance:
	python3 scripts/spare_distance.py $(OWN_LAYOUT) --max-um $(SPARE_MAX_UM)

# Four testbench runs on the netlist, about three minutes
idle-power:
	$(OWN_ENV) POWER_NETLIST=$(OWN_NETLIST) POWER_MAX_PCT=$(POWER_MAX_PCT) scripts/idle_power.sh

# The idle power check on the database after the clock tree, to judge a
# change before routing
TREE_DB      := $(FLOW)/4_2_shift_hold.odb
TREE_NETLIST := $(FLOW)/4_2_shift_hold.v

.PHONY: idle-power-tree
idle-power-tree: $(TREE_DB)
	NETLIST_DB=$(TREE_DB) NETLIST_OUT=$(TREE_NETLIST) $(PNR_CMD) scripts/write_netlist.tcl \
	  > $(FLOW)/logs/tree_netlist.log 2>&1 || { tail -3 $(FLOW)/logs/tree_netlist.log; exit 1; }
	$(OWN_ENV) POWER_NETLIST=$(TREE_NETLIST) POWER_DB=$(TREE_DB) POWER_MAX_PCT=$(POWER_MAX_PCT) \
	  POWER_WORK=build/own_checks/idle_power_tree scripts/idle_power.sh

# Idle and full-load power by clock branch, at the typical and the slow
# corner, from the activity files of the idle power check
POWER_DB        ?= $(OWN_NETLIST:.v=.odb)
POWER_WORK      ?= build/own_checks/idle_power
BREAKDOWN_DIR   := build/own_checks/power_breakdown
BREAKDOWN_RUNS  := idle workload

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	for corner in typical slow; do \
	  for run in $(BREAKDOWN_RUNS); do \
	    POWER_DB=$(POWER_DB) POWER_SAIF=$(POWER_WORK)/$${run}_pins.saif CORNERS=$$corner \
	      POWER_INSTANCES=$(BREAKDOWN_DIR)/$${run}_$$corner.tsv \
	      $(PNR_CMD) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/$${run}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/power_breakdown.py \
	    $(foreach run,$(BREAKDOWN_RUNS),--run $(run) $(BREAKDOWN_DIR)/$(run)_$$corner.tsv $(BREAKDOWN_DIR)/$(run)_$$corner.log) \
	    > $(BREAKDOWN_DIR)/$$corner.txt || { tail -1 $(BREAKDOWN_DIR)/$$corner.txt; exit 1; }; \
	  grep '^TOTAL' $(BREAKDOWN_DIR)/$$corner.txt; \
	done

# Every check runs, and the target fails if any one failed.
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; exit $$failed

# Each case spoils one input, and its check must fail on it.
own-cases:
	for case in $(OWN_CASES); do $(OWN_ENV) FLOW_RESULTS=$(FLOW) tests/cases/$$case/run.sh || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage to GDS, the whole sign-off command, then the project's own
# checks; both run even when the first fails, and either failure fails.
# The frozen pins and outline are compared with release 1.3's layout.
signoff: $(FLOW)/6_final.gds release-1.3
	@failed=0; \
	signoff run $(CONFIG) -j 4 --out build/signoff/u3ta || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------

# Releases 1.3 and 1.3.2 are built from their commit in a detached work tree
# of their own. Its make sees none of this make's flags, command line or
# exported variables, only the caller's environment and NUM_CORES. Their
# final DEF and GDS must then match the recorded checksums. Release 1.3's
# final DEF in that tree is the start of release 1.4's layout.
RELEASE_COMMIT := 2a8c160
RELEASE_TREE   := build/releases/1.3.2
RELEASE_DEF    := $(RELEASE_TREE)/build/flow/6_final.def
RELEASE_UNSET   = MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES GNUMAKEFLAGS FLOW FLOW_RESULTS SYNTH_NETLIST \
                  EXTRACT_CMD LAYOUT_HOOKS \
                  $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
RELEASE_MAKE    = env $(addprefix -u ,$(sort $(RELEASE_UNSET))) make

.PHONY: release-tree release-1.3 release-1.3.2

# A tree whose folder was removed is still registered, hence --force.
release-tree:
	test -e $(RELEASE_TREE)/.git || git worktree add --force --detach $(RELEASE_TREE) $(RELEASE_COMMIT)
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})" || \
	  { echo "release-tree: $(RELEASE_TREE) is not at $(RELEASE_COMMIT)"; exit 1; }

release-1.3: release-tree
	cd $(RELEASE_TREE) && $(RELEASE_MAKE) gds NUM_CORES=$(NUM_CORES)
	grep -hv '^#' eco/base.sha256 | (cd $(RELEASE_TREE) && sha256sum --check --strict -)

# The spare map of release 1.3.2 needs networkx in python3.
release-1.3.2: release-tree
	@python3 -c 'import networkx' || { echo "release-1.3.2: python3 has no networkx"; exit 1; }
	cd $(RELEASE_TREE) && $(RELEASE_MAKE) eco2-gds NUM_CORES=$(NUM_CORES)
	grep -hv '^#' eco/base.sha256 eco/eco1.sha256 eco/eco2.sha256 | (cd $(RELEASE_TREE) && sha256sum --check --strict -)

# Pin places of the floorplan, taken from release 1.3's final layout
.PHONY: pin-places
pin-places: release-1.3
	python3 scripts/pin_places.py $(RELEASE_DEF) --source "release 1.3's final layout" > flow/pin_places.tcl

# tun_out_error of the transmit queue against release 1.3.2's port, built
# from that release's verdict and mark registers bound beside it and fed
# with the beats that leave, in every cycle after a reset. Only a finished
# proof passes. The case refutes three copies with a wrong reload of the
# output register.
PORT_PROOF_DIR ?= build/port_proof

.PHONY: port-proof port-proof-case
port-proof:
	python3 scripts/port_proof.py --work $(PORT_PROOF_DIR)

port-proof-case:
	PORT_CASE_DIR=$(PORT_PROOF_DIR)/case tests/cases/port_error_reload/run.sh

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# A change placed on free spare cells of the tree's final layout and wired
# in metal and vias only. METAL_NETLIST is the synthesis of the changed RTL,
# METAL_REGISTERS its new registers, METAL_PORTS the outputs whose logic
# changes and METAL_CLOCK registers of the base on the new registers' clock
# branch. Free spares are found in the layout: spare cells with open outputs
# and every input on a spare tie cell. The base is no prerequisite, so that
# make never rebuilds the layout that the change starts from.
METAL_DIR       ?= build/metal
METAL_BASE      ?= $(FLOW)
METAL_WORK      := $(METAL_DIR)/work
METAL_FLOW      := $(METAL_DIR)/flow
METAL_NETLIST   ?= $(METAL_DIR)/synth/u3ta.synth.v
METAL_REGISTERS ?=
METAL_PORTS     ?=
METAL_CLOCK     ?=
METAL_PREFIX    ?= metal_
METAL_REACH     ?= 60
METAL_DELAY     ?= 3

.PHONY: metal-eco metal-keep metal-equiv metal-case

# An input port reaches the new registers through METAL_DELAY spare buffers
# after its tap cell. Such a path has no clock-to-output, and without them
# release 1.3.2 missed hold at FF by 23 ps. The scan chains are the base's,
# so their report goes with the layout.
metal-eco:
	@test -f $(METAL_NETLIST) || { echo "metal-eco: no netlist of the changed RTL in $(METAL_NETLIST)"; exit 1; }
	@test -n "$(METAL_REGISTERS)" && test -n "$(METAL_CLOCK)" || \
	  { echo "metal-eco: METAL_REGISTERS and METAL_CLOCK name the new registers and their clock branch"; exit 1; }
	@mkdir -p $(METAL_WORK) $(METAL_FLOW)/reports
	rm -f $(METAL_WORK)/paths_*.txt $(METAL_WORK)/plan.*
	FLOW_RESULTS=$(METAL_BASE) ECO_WORK=$(METAL_WORK) $(PNR_CMD) flow/metal_slack.tcl > $(METAL_WORK)/slack.log 2>&1 || \
	  { tail -3 $(METAL_WORK)/slack.log; exit 1; }
	python3 scripts/metal_cone.py derive --base $(METAL_BASE)/6_final.v --new $(METAL_NETLIST) \
	  --register $(METAL_REGISTERS) $(if $(METAL_PORTS),--port $(METAL_PORTS)) --clock $(METAL_CLOCK) \
	  --port-delay $(METAL_DELAY) --prefix $(METAL_PREFIX) --out $(METAL_WORK)/patch.json > $(METAL_WORK)/derive.txt || \
	  { cat $(METAL_WORK)/derive.txt; exit 1; }
	cat $(METAL_WORK)/derive.txt
	python3 scripts/metal_cone.py map --base $(METAL_BASE)/6_final.v --def $(METAL_BASE)/6_final.def \
	  --patch $(METAL_WORK)/patch.json --clock $(METAL_CLOCK) --slack $(METAL_WORK)/slack.tsv --reach $(METAL_REACH) \
	  --out $(METAL_WORK)/plan.json --tcl $(METAL_WORK)/plan.tcl > $(METAL_WORK)/spares.txt || \
	  { cat $(METAL_WORK)/spares.txt; exit 1; }
	cat $(METAL_WORK)/spares.txt
	FLOW_RESULTS=$(METAL_BASE) ECO_WORK=$(METAL_WORK) ECO_RESULTS=$(METAL_FLOW) ECO_PORTS='$(METAL_PORTS)' \
	  $(PNR_CMD) flow/metal_eco2.tcl > $(METAL_WORK)/metal_eco.log 2>&1 || \
	  { cat $(METAL_FLOW)/reports/metal_eco.txt $(METAL_FLOW)/reports/metal_eco_ports.txt; tail -1 $(METAL_WORK)/metal_eco.log; exit 1; }
	cat $(METAL_FLOW)/reports/metal_eco.txt $(METAL_FLOW)/reports/metal_eco_ports.txt
	python3 scripts/eco_changes.py --metal-only --allow-neighbours $(METAL_BASE)/6_final.def $(METAL_FLOW)/6_final.def \
	  > $(METAL_FLOW)/reports/eco_changes.txt || { cat $(METAL_FLOW)/reports/eco_changes.txt; exit 1; }
	cat $(METAL_FLOW)/reports/eco_changes.txt
	python3 scripts/metal_cone.py check --patched $(METAL_FLOW)/6_final.v --new $(METAL_NETLIST) --plan $(METAL_WORK)/plan.json
	cp $(METAL_BASE)/reports/scan_chains.txt $(METAL_FLOW)/reports/
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL_FLOW)/6_final.def -rd gds_file=$(METAL_FLOW)/6_final.gds \
	  > $(METAL_WORK)/gds.log 2>&1

# Equivalence reference of the change: the base's synthesis with the cones
# of the registers of the changed modules (METAL_SCOPE, such as u_tx_queue)
# and of points that read them through new structure taken from the
# changed RTL's synthesis. A fresh synthesis also restructures unchanged
# logic, which the check then cannot always prove against the layout.
METAL_KEEP_BASE ?= $(SYNTH_DIR)/u3ta.synth.v
METAL_SCOPE     ?=
EQUIV_ENV        = ECO_EQUIV_TOP=u3ta ECO_EQUIV_LIBS='$(strip $(EQUIV_LIBS))'

metal-keep:
	@test -f $(METAL_KEEP_BASE) && test -f $(METAL_NETLIST) && test -n "$(METAL_SCOPE)" || \
	  { echo "metal-keep: needs $(METAL_KEEP_BASE), $(METAL_NETLIST) and METAL_SCOPE"; exit 1; }
	$(EQUIV_ENV) ECO_KEEP_SCOPE='$(METAL_SCOPE)' scripts/eco_keep.sh $(METAL_KEEP_BASE) $(METAL_NETLIST) \
	  $(METAL_DIR)/keep > $(METAL_DIR)/keep.log 2>&1 || { cat $(METAL_DIR)/keep.log; rm -f $(METAL_DIR)/keep/u3ta.synth.v; exit 1; }
	cat $(METAL_DIR)/keep.log

# The registers that the sign-off command's equivalence engine leaves
# undecided between the change's layout and the changed RTL's synthesis,
# proved register by register with the registers matched by name. A missing
# list of points fails.
METAL_EQUIV_POINTS ?= build/signoff/u3ta_metal/equiv/points.txt

metal-equiv:
	@test -f $(METAL_EQUIV_POINTS) || { echo "metal-equiv: no list of points in $(METAL_EQUIV_POINTS)"; exit 1; }
	$(EQUIV_ENV) ECO_EQUIV_POINTS='$(METAL_EQUIV_POINTS)' \
	  scripts/eco_equiv.sh $(METAL_NETLIST) $(METAL_FLOW)/6_final.v $(METAL_DIR)/equiv
	rm -f $(METAL_DIR)/equiv/*.il

# A new transmit queue register on the tree's final layout, which maps at
# METAL_REACH, and with no spare within 1 um of its cells must stop the map
# before it writes a plan
metal-case:
	FLOW_RESULTS=$(FLOW) METAL_CASE_DIR=build/tests/metal_no_spare tests/cases/metal_no_spare/run.sh

# ----------------------------------------------------------------------------
# Macro places
# ----------------------------------------------------------------------------

# Every block macro keeps release 1.3's location, orientation and status.
# The case moves one macro by a site in a copy of the final DEF.
MACRO_REFERENCE ?= $(RELEASE_DEF)
MACRO_LEFS      := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef)

.PHONY: macro-check macro-case
macro-check:
	python3 scripts/macro_places.py $(MACRO_REFERENCE) $(FLOW)/6_final.def --lef $(MACRO_LEFS)

macro-case:
	MACRO_REFERENCE=$(MACRO_REFERENCE) MACRO_LAYOUT=$(FLOW)/6_final.def MACRO_LEFS='$(MACRO_LEFS)' \
	  tests/cases/macro_moved/run.sh

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

# Three checks run at a time on four threads each, twelve in all. The bench
# with its mutants takes most of the time, so it runs beside the others,
# which share the other two slots. The .WAIT holds the cases back until the flow has placed
# the block, because make would otherwise start them while the flow's
# stages are hashed and leave the layout checks to the end. Each check
# writes to a folder of its own.
CI_JOBS  := 3
CI_CORES := 4

.PHONY: ci-checks ci-layout
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target NUM_CORES=$(CI_CORES) ci-checks

ci-checks: bench-ci ci-layout
ci-layout: detail_place .WAIT check-placed equiv early entry-follow-case gate-lockstep fifo-clear-case \
           gate-check clear-sweep twin-restart

clean:
	rm -rf build/*
