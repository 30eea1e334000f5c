FLOW_HOME ?= /opt/orfs/flow

RTL_DIR ?= $(CURDIR)/rtl
BUILD_DIR ?= $(CURDIR)/build
STAMP_DIR = $(BUILD_DIR)/stamps
RESULTS_DIR = $(BUILD_DIR)/orfs/results/asap7/dmap/base

# The platform sets DONT_USE_CELLS after the design's config, so it goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD_DIR)/orfs \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
# From the clock tree on, with the late stages' settings
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/late.mk \
	WORK_HOME=$(BUILD_DIR)/orfs \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth floorplan place cts slew grt route final eco check picture picture-routed signoff clean FORCE
all: place check picture

# Stage inputs. A stage runs again when the hash of its inputs, which
# includes the hash of the stage before it, changes.
synth_inputs = $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk
synth_settings = $(DONT_USE_CELLS)
floorplan_inputs = $(STAMP_DIR)/synth.key flow/layout.mk flow/setup.tcl flow/floorplan.tcl \
	flow/die_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/place_macros.tcl flow/pdn.tcl \
	constraints/dmap_func.sdc
place_inputs = $(STAMP_DIR)/floorplan.key flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl
cts_inputs = $(STAMP_DIR)/place.key flow/late.mk flow/clock_pre.tcl flow/clock.tcl
slew_inputs = $(STAMP_DIR)/cts.key flow/clock_slew.tcl flow/route_pre.tcl
grt_inputs = $(STAMP_DIR)/slew.key flow/route_pre.tcl flow/route_post.tcl
route_inputs = $(STAMP_DIR)/grt.key
final_inputs = $(STAMP_DIR)/route.key flow/final_pre.tcl
eco_inputs = $(STAMP_DIR)/final.key flow/eco.tcl flow/eco_apply.tcl flow/eco_geometry.tcl \
	signoff/dmap.toml signoff/dmap.design.toml
eco_settings = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MOVES) $(ECO_BUFFERS) $(ECO_REROUTE_NETS)

# The keys are worked out under make -n too, so that a dry run lists only
# the stages whose inputs changed.
$(STAMP_DIR)/%.key: FORCE
	+@mkdir -p $(@D)
	+@{ echo '$($*_settings)'; cat $($*_inputs); } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMP_DIR)/floorplan.key: $(STAMP_DIR)/synth.key
$(STAMP_DIR)/place.key: $(STAMP_DIR)/floorplan.key
$(STAMP_DIR)/cts.key: $(STAMP_DIR)/place.key
$(STAMP_DIR)/slew.key: $(STAMP_DIR)/cts.key
$(STAMP_DIR)/grt.key: $(STAMP_DIR)/slew.key
$(STAMP_DIR)/route.key: $(STAMP_DIR)/grt.key
$(STAMP_DIR)/final.key: $(STAMP_DIR)/route.key
$(STAMP_DIR)/eco.key: $(STAMP_DIR)/final.key

# Synthesis
synth: $(STAMP_DIR)/synth.done
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# Floorplan: outline, pins, scan flops, macros, taps and grid. The SDC is
# first read here, so a change to it needs no new synthesis.
floorplan: $(STAMP_DIR)/floorplan.done
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.key $(STAMP_DIR)/synth.done
	cp constraints/dmap_func.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $@

# Placement: global, scan stitching, repair, detailed, then setup repair on
# the legal placement. The repaired database takes the place of 3_place.odb,
# which every later step reads.
place: $(STAMP_DIR)/place.done
$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.key $(STAMP_DIR)/floorplan.done
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS_DIR)/3_6_place_repair_timing.odb $(RESULTS_DIR)/3_place.odb
	cp $< $@

# Clock tree, with the SRAM clock pins on the register tree and repair
# against the tree
cts: $(STAMP_DIR)/cts.done
$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.key $(STAMP_DIR)/place.done
	$(ORFS_LATE) do-cts
	cp $< $@

# The tree's slew on global routes, in a session of its own: from the clock
# stage's 4_1_cts.odb to the 4_cts.odb that global routing reads
slew: $(STAMP_DIR)/slew.done
$(STAMP_DIR)/slew.done: $(STAMP_DIR)/slew.key $(STAMP_DIR)/cts.done
	$(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=4_2_clock_slew run
	cp $< $@

# Global routing with repair on its parasitics, and a second sizing pass.
# The hook is given here rather than in late.mk, so that it reruns only
# this stage.
grt: $(STAMP_DIR)/grt.done
$(STAMP_DIR)/grt.done: $(STAMP_DIR)/grt.key $(STAMP_DIR)/slew.done
	$(ORFS_LATE) POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_post.tcl do-5_1_grt
	cp $< $@

# Detailed routing, antenna repair and filler cells
route: $(STAMP_DIR)/route.done
$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.key $(STAMP_DIR)/grt.done
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Final database, reports and GDS. The flow's own drop analysis is left out,
# since the platform gives M8 and M9 no resistance there (PSM-0021) and
# sign-off's ir check judges the drop. The hook is given here rather than in
# late.mk, so that it reruns only this stage.
final: $(STAMP_DIR)/final.done
$(STAMP_DIR)/final.done: $(STAMP_DIR)/final.key $(STAMP_DIR)/route.done
	$(ORFS_LATE) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_pre.tcl \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_LATE) do-gds
	cp $< $@

# ECO on the routed block against sign-off's parasitics of the final
# database, one corner a session: setup at slow, then hold at fast. By
# default only masters of the same routing geometry are swapped in, so no
# wire changes. ECO_BUFFERS=1 adds buffers and routes the block again. The
# flow's results stay as they are. The ECO writes the variant eco, whose
# final report and GDS are made again. When it changed nothing, the flow's
# results are copied there and sign-off judges them under dmap.toml.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 0
ECO_SETUP_MOVES ?= vt_swap
ECO_BUFFERS ?= 0
ECO_DIR = $(BUILD_DIR)/orfs/results/asap7/dmap/eco
ECO_PARASITICS = $(BUILD_DIR)/signoff/dmap.parasitics
# The router's checker marks M4 spacing at rd_out[0] of banks 4 to 11, where
# the pin lies on the edge that abuts the next bank (run r11). They are
# routed again only with ECO_BUFFERS=1.
ECO_REROUTE_NETS = $(foreach bank,4 5 6 7 8 9 10 11,u_combiner.gen_bank[$(bank)].u_bank.read_data[0])
ECO_RUN = ECO_PARASITICS=$(ECO_PARASITICS)/parasitics \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" ECO_BUFFERS=$(ECO_BUFFERS) \
	ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" \
	$(ORFS_LATE) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl
# A session that added no cell lists its swaps, and they are made on a fresh
# copy of its start
ECO_APPLY = $(ORFS_LATE) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl
eco: $(STAMP_DIR)/eco.done
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.key $(STAMP_DIR)/final.done
	signoff run signoff/dmap.toml --only parasitics --out $(ECO_PARASITICS)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_DIR)/5_route.sdc
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_DIR)/6_1_fill.sdc
	ECO_CORNER=slow ECO_START=$(RESULTS_DIR)/6_final.odb ECO_RESULT=$(ECO_DIR)/5_4_eco_slow.odb \
		$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_slow run
	if [ -e $(ECO_DIR)/5_4_eco_slow.odb.swaps ]; then \
		ECO_START=$(RESULTS_DIR)/6_final.odb ECO_RESULT=$(ECO_DIR)/5_4_eco_slow.odb \
			$(ECO_APPLY) RUN_LOG_NAME_STEM=5_4_eco_slow_apply run; \
	fi
	ECO_CORNER=fast ECO_START=$(ECO_DIR)/5_4_eco_slow.odb ECO_RESULT=$(ECO_DIR)/6_1_fill.odb \
		$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_fast run
	if [ -e $(ECO_DIR)/6_1_fill.odb.swaps ]; then \
		ECO_START=$(ECO_DIR)/5_4_eco_slow.odb ECO_RESULT=$(ECO_DIR)/6_1_fill.odb \
			$(ECO_APPLY) RUN_LOG_NAME_STEM=5_4_eco_fast_apply run; \
	fi
	changes=$$(cat $(ECO_DIR)/5_4_eco_slow.odb.changes $(ECO_DIR)/6_1_fill.odb.changes) || exit 1; \
	if echo "$$changes" | grep -qv ' 0$$'; then \
		$(ORFS_LATE) FLOW_VARIANT=eco PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
			PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_pre.tcl do-6_final.sdc do-6_report && \
		$(ORFS_LATE) FLOW_VARIANT=eco do-gds; \
	else \
		cp $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v \
			$(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.sdc $(ECO_DIR)/ && \
		touch $(ECO_DIR)/unchanged; \
	fi
	cp $< $@

# Floorplan and scan targets on the placed design
check: $(STAMP_DIR)/place.done
	CHECK_DESIGN=$(RESULTS_DIR)/3_place.odb openroad -no_init -no_splash -exit \
		scripts/check_floorplan.tcl

# Layout picture of the placed design
picture: $(STAMP_DIR)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(RESULTS_DIR)/3_place.odb \
		PICTURE_FILE=$(BUILD_DIR)/dmap_placed.png \
		openroad -gui -no_splash scripts/picture.tcl

# Layout picture of the routed design
picture-routed: $(STAMP_DIR)/eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(ECO_DIR)/6_final.odb \
		PICTURE_FILE=$(BUILD_DIR)/dmap_routed.png \
		openroad -gui -no_splash scripts/picture.tcl

clean:
	rm -rf $(BUILD_DIR)/orfs $(STAMP_DIR)

FORCE:

# Global placement alone, for a quick look at the floorplan; the floorplan
# check needs the detailed placement, since cells may still lie in the notch
global-place: $(STAMP_DIR)/global_place.done
$(STAMP_DIR)/global_place.done: $(STAMP_DIR)/place.key $(STAMP_DIR)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# Constraints and taps of the placed design in every mode
early: $(STAMP_DIR)/place.done
	signoff run signoff/dmap.toml --early $(RESULTS_DIR)/3_place.odb \
		--out $(BUILD_DIR)/signoff/dmap.early

# Whole sign-off of the routed design after its ECO in both modes, then the
# project's own checks on the same database. An ECO that changed nothing is
# judged as the flow's own database under dmap.toml, since the frozen check
# refuses a start that equals the final layout. Every check runs even after one
# has failed. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv.
# Make runs a line that names $(MAKE) even under make -n, so the checks'
# make goes by another name and a dry run lists the line instead.
OWN_CHECK = $(MAKE)
signoff: $(STAMP_DIR)/eco.done
	status=0; \
	if [ -e $(ECO_DIR)/unchanged ]; then config=dmap name=dmap; else config=dmap_eco name=dmap-eco; fi; \
	signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$$name || status=1; \
	for check in check-reset check-scan check-targets; do \
		$(OWN_CHECK) $$check DB=$(ECO_DIR)/6_final.odb NETLIST=$(ECO_DIR)/6_final.v \
			PARASITICS=$(BUILD_DIR)/signoff/$$name/parasitics || { echo "=== $$check failed"; status=1; }; \
	done; \
	exit $$status

# Function: testbench on the RTL, then mutants
SIGNOFF_JOBS ?= 8
.PHONY: test mutants coverage sram-model model global-place early
test: sram-model
	signoff run signoff/dmap.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(BUILD_DIR)/signoff/dmap.function

mutants:
	signoff run signoff/dmap.toml --only mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD_DIR)/signoff/dmap.mutants

# Line and branch coverage of the RTL by the bench
coverage:
	signoff run signoff/dmap.toml --only coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD_DIR)/signoff/dmap.coverage

# The project's own SRAM model, which every run of the bench uses
sram-model:
	mkdir -p $(BUILD_DIR)/sram
	iverilog -g2012 -o $(BUILD_DIR)/sram/fakeram_tb tb/fakeram_tb.sv tb/models/fakeram_256x64.sv
	vvp -n $(BUILD_DIR)/sram/fakeram_tb | tee $(BUILD_DIR)/sram/fakeram_tb.log
	grep -qx "BENCH PASS" $(BUILD_DIR)/sram/fakeram_tb.log
	! grep -q "BENCH FAIL" $(BUILD_DIR)/sram/fakeram_tb.log

# Murphi models of the combine buffer, outside CI
model:
	$(MAKE) -C murphi model

# Own physical checks
# Clock, clock slew, hold-buffer, Vt and utilization targets at SS and FF,
# one corner a session, and the clock slew in the shift mode. On a routed
# database each corner reads sign-off's SPEF of that corner when there is
# one, else the SPEF beside the database.
.PHONY: check-targets clock-report clock-stages
# By default the checks and reports read the database that make signoff
# judges, with the parasitics of that sign-off run. Sign-off judges the
# ECO's database under dmap.toml when the ECO changed nothing.
SIGNED_DB ?= $(ECO_DIR)/6_final.odb
SIGNED_RUN ?= $(BUILD_DIR)/signoff/$(if $(wildcard $(ECO_DIR)/unchanged),dmap,dmap-eco)
check-targets clock-report clock-stages: DB ?= $(SIGNED_DB)
check-targets clock-report clock-stages: SPEF ?= $(wildcard $(basename $(DB)).spef)
check-targets clock-report clock-stages: PARASITICS ?= $(SIGNED_RUN)/parasitics
check_env = CHECK_DESIGN=$(DB) CHECK_SPEF=$(SPEF) CHECK_PARASITICS=$(PARASITICS)
check-targets:
	status=0; \
	for corner in slow fast; do \
		$(check_env) CHECK_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/check_targets.tcl || status=1; \
		$(check_env) CHECK_CORNER=$$corner CHECK_SDC=constraints/dmap_shift.sdc CHECK_ONLY=slew \
			openroad -no_init -no_splash -exit scripts/check_targets.tcl || status=1; \
	done; \
	exit $$status

# Clock arrival at the SRAMs and port registers at SS and FF. The report is
# written even when a target is missed. RUN names the run record of the
# database.
# Stage delays of the core_clk tree at each corner, for the insertion budget
clock-stages:
	for corner in slow fast; do \
		$(check_env) CHECK_CORNER=$$corner \
			openroad -no_init -no_splash -exit scripts/clock_stages.tcl || exit 1; \
	done

clock-report: REPORT ?= doc/clock_arrival.rst
clock-report:
	mkdir -p $(BUILD_DIR)/clock
	status=0; \
	for corner in slow fast; do \
		rm -f $(BUILD_DIR)/clock/$$corner.tsv; \
		$(check_env) CHECK_CORNER=$$corner REPORT_DATA=$(BUILD_DIR)/clock/$$corner.tsv \
			openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	done; \
	python3 scripts/clock_report.py $(BUILD_DIR)/clock/slow.tsv $(BUILD_DIR)/clock/fast.tsv \
		$(REPORT) $(RUN) || status=1; \
	exit $$status

# Accumulate loop at SS and SRAM input hold at FF, written to
# doc/timing_notes.rst. RUN names the run record of the database.
.PHONY: timing-notes
timing-notes: DB ?= $(SIGNED_DB)
timing-notes: SPEF ?= $(wildcard $(basename $(DB)).spef)
timing-notes: PARASITICS ?= $(SIGNED_RUN)/parasitics
timing-notes: NOTES ?= doc/timing_notes.rst
timing-notes: BENCH_LOG ?= $(SIGNED_RUN)/bench/run.test=forward.log
timing-notes:
	mkdir -p $(BUILD_DIR)/timing
	for corner in slow fast; do \
		rm -f $(BUILD_DIR)/timing/$$corner.tsv; \
		$(check_env) CHECK_CORNER=$$corner REPORT_DATA=$(BUILD_DIR)/timing/$$corner.tsv \
			openroad -no_init -no_splash -exit scripts/timing_notes.tcl || exit 1; \
	done
	python3 scripts/timing_notes.py $(BUILD_DIR)/timing/slow.tsv $(BUILD_DIR)/timing/fast.tsv \
		$(NOTES) --run "$(RUN)" --bench-log "$(BENCH_LOG)"

# Hand-off views of the routed block in build/views: Liberty at SS, TT and FF,
# one corner a session, with the reference clock arrivals of each corner, the
# LEF abstract, the GDS, the netlist, sign-off's
# SPEF of each corner and the integration SDC. Each corner reads the
# parasitics that sign-off extracted for it, so a whole sign-off run comes
# first, and the target starts no flow stage. VIEW_DB names another routed
# database, with its GDS and netlist beside it.
.PHONY: views
VIEW_DB ?= $(SIGNED_DB)
VIEW_PARASITICS ?= $(SIGNED_RUN)/parasitics
VIEW_DIR ?= $(BUILD_DIR)/views
views: views-slow views-typical views-fast
	cp $(basename $(VIEW_DB)).gds $(VIEW_DIR)/dmap.gds
	cp $(basename $(VIEW_DB)).v $(VIEW_DIR)/dmap.v
	for lib_corner in SS TT FF; do \
		cp $(VIEW_PARASITICS)/$$lib_corner.spef $(VIEW_DIR)/dmap_$$lib_corner.spef || exit 1; \
	done
	cp constraints/dmap_integration.sdc $(VIEW_DIR)/dmap.sdc

# One session a corner; make -j3 runs them side by side
.PHONY: views-slow views-typical views-fast
views-slow views-typical views-fast: views-%:
	mkdir -p $(VIEW_DIR)
	VIEW_DB=$(VIEW_DB) VIEW_CORNER=$* VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_DIR=$(VIEW_DIR) \
		openroad -no_init -no_splash -exit flow/views.tcl

# Checks of the views: the abstract's pins against the routed database, and
# the models' port timing and clock insertion against the flat block with
# the same SPEF, at SS and FF, one session each, at each output load of
# VIEW_LOADS (fF). The sessions run side by side. The integration SDC's load
# is 5 fF. The trial top follows.
.PHONY: check-views trial-top trial-netlists
VIEW_DATA = $(BUILD_DIR)/checks/views
VIEW_LOADS ?= 5 20
check-views:
	status=0; \
	$(OWN_CHECK) -k -j$(HANDOFF_JOBS) --output-sync=target $(addprefix check-views-,$(VIEW_LOADS)) || status=1; \
	$(OWN_CHECK) --no-print-directory trial-top || status=1; \
	exit $$status

# One load: the four sessions, then the comparison
check-views-%: view-data-%-slow-flat view-data-%-slow-model view-data-%-fast-flat view-data-%-fast-model
	@echo "Output load $* fF"
	python3 scripts/check_views.py $(VIEW_DIR) $(VIEW_DATA)/load_$*

# One session, named view-data-LOAD-CORNER-VIEW
view-data-%:
	set -- $(subst -, ,$*); \
	mkdir -p $(VIEW_DATA)/load_$$1; \
	rm -f $(VIEW_DATA)/load_$$1/$$3_$$2.tsv; \
	CHECK_VIEW=$$3 CHECK_CORNER=$$2 CHECK_LOAD=$$1 CHECK_DESIGN=$(VIEW_DB) \
		CHECK_PARASITICS=$(VIEW_PARASITICS) VIEW_DIR=$(VIEW_DIR) \
		REPORT_DATA=$(VIEW_DATA)/load_$$1/$$3_$$2.tsv \
		openroad -no_init -no_splash -exit scripts/check_views.tcl

# Four channels placed from the abstract and timed by the models with the
# integration SDC, at SS and FF
trial-top:
	status=0; \
	for corner in slow fast; do \
		TRIAL_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
			openroad -no_init -no_splash -exit scripts/trial_top.tcl || status=1; \
	done; \
	exit $$status

# The trial top's netlists, from the ports of the SS model
trial-netlists:
	python3 scripts/gen_trial_top.py $(VIEW_DIR)/dmap_slow.lib tests/cases

# Hand-off of the database that the last make signoff judged: the clock
# report, timing notes and the views of each corner side by side, then the
# views' checks and the routed picture. RUN names the run record. Each step
# runs even after one failed.
.PHONY: handoff
HANDOFF_JOBS ?= 5
handoff:
	@[ -n "$(RUN)" ] || { echo "handoff: RUN= names the run record"; exit 1; }
	status=0; \
	$(OWN_CHECK) -k -j$(HANDOFF_JOBS) --output-sync=target clock-report timing-notes views RUN=$(RUN) \
		|| { echo "=== clock-report, timing-notes or views failed"; status=1; }; \
	for step in check-views picture-routed; do \
		$(OWN_CHECK) $$step RUN=$(RUN) || { echo "=== $$step failed"; status=1; }; \
	done; \
	exit $$status

# Own checks
# Four-state reset check on the RTL with Icarus (RESET_ARGS=--elaborated runs
# it on a Yosys elaboration of the RTL), and scan shift on a netlist
.PHONY: check-reset check-scan
check-reset:
	FLOW_HOME=$(FLOW_HOME) python3 checks/reset_x.py --build $(BUILD_DIR)/checks/reset $(RESET_ARGS)

check-scan: NETLIST ?= $(basename $(SIGNED_DB)).v
check-scan:
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py $(NETLIST) --build $(BUILD_DIR)/checks/scan
