FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD  ?= openroad
SIGNOFF   ?= signoff
IVERILOG  ?= iverilog
VVP       ?= vvp

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

export TMPDIR = /tmp

BUILD   = build/flow
RESULTS = $(BUILD)/results/asap7/knot_msr/base
STAMPS  = $(BUILD)/stamps

# DFFHQx4 has no scan twin, and the SDFH swap happens after synthesis.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

RTL         = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place cts grt route eco eco_buffers final checks early report congestion image final_image xsim ci clean
all: place

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their time.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef

$(eval $(call stamp,yosys,$(RTL) constraints/func.sdc flow/config.mk flow/register_names.tcl))
$(eval $(call stamp,scan,flow/scan.tcl $(CONSTRAINTS)))
$(eval $(call stamp,floorplan,flow/config.mk flow/setup.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/power.tcl))
$(eval $(call stamp,place,flow/config.mk flow/placed.tcl))
$(eval $(call stamp,cts,flow/config.mk flow/cts.mk flow/clock.tcl flow/clocked.tcl flow/names.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,grt,flow/config.mk flow/grt.mk flow/layers.tcl flow/antennas.tcl flow/report.tcl))
$(eval $(call stamp,route,flow/config.mk))
$(eval $(call stamp,eco,flow/config.mk flow/eco.tcl flow/eco_route.tcl flow/names.tcl flow/layers.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,slew,flow/config.mk flow/eco_slew.tcl flow/eco_route.tcl flow/eco_vt.tcl flow/names.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,vt,flow/config.mk flow/eco_vt.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,clock,flow/config.mk flow/eco_clock.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,final,flow/config.mk flow/final.mk flow/final.tcl flow/finished.tcl flow/report.tcl))

# SRAM VIEW FOR THE FAST CORNER
$(BUILD)/lib/fakeram_256x128_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
	mkdir -p $(dir $@)
	sed 's/^library *( *fakeram_256x128 *)/library (fakeram_256x128_fast)/' $< > $@

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(BUILD)/mapped.v: $(STAMPS)/yosys.sum
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $(RESULTS)/1_2_yosys.v $@

$(RESULTS)/1_synth.odb: $(BUILD)/mapped.v $(STAMPS)/scan.sum $(BUILD)/lib/fakeram_256x128_fast.lib
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan.tcl MAPPED_NETLIST=$(CURDIR)/$(BUILD)/mapped.v
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

# GLOBAL ROUTE
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# DETAILED ROUTE AND FILLERS
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# TIMING ECO
# Clock leaf, slew, setup and hold repair on the routed database, then a reroute (runs/eco.rst).
# Its result takes the place of the filled database ahead of the final report.
eco: $(RESULTS)/5_4_eco.odb

# The stage routes every net again. ECO_FULL_ROUTE=0 routes only the changed nets, which has not
# converged on the full repair.
ECO_FULL_ROUTE ?= 1

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_FULL_ROUTE=$(ECO_FULL_ROUTE)

# Setup misses that the reroute left are taken by SLVT swaps on the routed wires.
$(RESULTS)/5_5_vt.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/vt.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt \
	  VT_INPUT=$(abspath $(RESULTS)/5_4_eco.odb) VT_NAME=5_5_vt

# The last setup, hold and SRAM clock lead misses are taken by threshold-voltage swaps of named clock
# buffers and one register on the routed wires, with the SLVT stage's extraction (runs/clock_stage.rst).
$(RESULTS)/5_6_clock.odb: $(RESULTS)/5_5_vt.odb $(STAMPS)/clock.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_6_clock \
	  CLOCK_INPUT=$(abspath $(RESULTS)/5_5_vt.odb) CLOCK_SPEF=$(abspath $(RESULTS)/5_5_vt_start.spef) CLOCK_NAME=5_6_clock

# SLEW STAGE
# Buffers the farther loads of a data net that the reroute left over 310 ps and routes only the
# changed nets. Its route has not converged (20 spacing violations on M1 and M2 from the second
# iteration on, runs/eco_closure.rst), so it stays outside the final database.
.PHONY: eco_slew
eco_slew: $(RESULTS)/5_5_slew.odb

$(RESULTS)/5_5_slew.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/slew.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_extract \
	  VT_INPUT=$(abspath $(RESULTS)/5_4_eco.odb) VT_NAME=5_5_extract VT_REPORT_ONLY=1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_slew \
	  SLEW_INPUT=$(abspath $(RESULTS)/5_4_eco.odb) SLEW_SPEF=$(abspath $(RESULTS)/5_5_extract_start.spef)

# Ten buffers on the routed database, routed by the same steps as the ECO stage.
eco_buffers: $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_buffers.tcl RUN_LOG_NAME_STEM=5_4_eco_buffers

# FINAL REPORT AND VIEWS
# The report step writes 6_final.odb, .def, .v and .spef together.
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_6_clock.odb $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	cp $(RESULTS)/5_6_clock.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# CHECKS
# Constraints of every mode against the placed design, then the floorplan and scan targets.
PLACED = $(RESULTS)/3_place.odb

# CONSTRAINTS_DIR can name a folder of altered copies, to see the check fail.
CONSTRAINTS_DIR ?= $(CURDIR)/constraints

checks: $(PLACED)
	for mode in func shift capture; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=constraints_$$mode \
	    ODB=$(CURDIR)/$(PLACED) MODE=$$mode CONSTRAINTS=$(CONSTRAINTS_DIR)/$$mode.sdc || exit 1; \
	done
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | tee $(BUILD)/check_floorplan.log

# The constraint check must fail in every mode when one endpoint is unconstrained. The copies lack
# the output delays of ring_out.
CONSTRAINTS_BAD = $(BUILD)/constraints_bad

.PHONY: constraints_test
constraints_test: $(PLACED)
	rm -rf $(CONSTRAINTS_BAD)
	mkdir -p $(CONSTRAINTS_BAD)
	grep -v 'ring_out' constraints/knot_msr.sdc > $(CONSTRAINTS_BAD)/knot_msr.sdc
	for mode in func shift capture; do \
	  sed 's#constraints/knot_msr.sdc#$(CURDIR)/$(CONSTRAINTS_BAD)/knot_msr.sdc#' constraints/$$mode.sdc > $(CONSTRAINTS_BAD)/$$mode.sdc; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=constraints_bad_$$mode \
	    ODB=$(CURDIR)/$(PLACED) MODE=$$mode CONSTRAINTS=$(CURDIR)/$(CONSTRAINTS_BAD)/$$mode.sdc > $(CONSTRAINTS_BAD)/$$mode.log 2>&1; then \
	    echo "constraints of $$mode without the ring_out output delays passed the check"; exit 1; \
	  fi; \
	  grep -E 'FLW-0930\] .*: 0 names match nothing, [1-9][0-9]* check_setup warnings' $(CONSTRAINTS_BAD)/$$mode.log || \
	    { tail -n 20 $(CONSTRAINTS_BAD)/$$mode.log; exit 1; }; \
	done

early: $(PLACED)
	$(SIGNOFF) run signoff/knot_msr.toml --early $(PLACED)

# PLACED TIMING
report: $(PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_units.tcl RUN_LOG_NAME_STEM=report_units

congestion: $(PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_congestion.tcl RUN_LOG_NAME_STEM=report_congestion

# LAYOUT PICTURE
image: $(PLACED)
	ODB=$(PLACED) MAP=$(BUILD)/placed.map $(OPENROAD) -no_init -exit scripts/placement_map.tcl
	klayout -zz -r scripts/layout_image.py -rd map=$(BUILD)/placed.map -rd image=$(BUILD)/placed.png -rd width=1600

final_image: $(RESULTS)/6_final.odb
	ODB=$(RESULTS)/6_final.odb MAP=$(BUILD)/final.map $(OPENROAD) -no_init -exit scripts/placement_map.tcl
	klayout -zz -r scripts/layout_image.py -rd map=$(BUILD)/final.map -rd image=$(BUILD)/final.png -rd width=1600

# FOUR-STATE SIMULATION
# Icarus from flops at X through both resets and one strip on both streams. The bench's own
# SRAM model stands in for the kit's, which ORs a write into the old word.
XSIM       ?= build/xsim
XSIM_TB    ?= tb/xsim
XSIM_RTL   ?= $(filter %/knot_pkg.sv,$(RTL)) $(filter-out %/knot_pkg.sv,$(RTL))
XSIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xsim:
	mkdir -p $(XSIM)
	$(IVERILOG) -g2012 -o $(XSIM)/xsim.vvp -s knot_msr_xsim_tb $(XSIM_TB)/knot_msr_xsim_tb.sv $(XSIM_TB)/fakeram_256x128.v \
	  $(XSIM_RTL) $(XSIM_CELLS) > $(XSIM)/compile.log 2>&1 || { cat $(XSIM)/compile.log; exit 1; }
	timeout 120 $(VVP) -n $(XSIM)/xsim.vvp | tee $(XSIM)/xsim.log
	tail -n 2 $(XSIM)/xsim.log | grep -qx 'XSIM PASS'

# SCAN
# Chains are stitched after global placement. The shift test and the shift timing check take the
# placed database unless SCAN_ODB names a later one, with the chain list beside it.
SCAN_ODB    ?= $(PLACED)
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_WORK   ?= $(BUILD)/scan

$(eval $(call stamp,chains,flow/chains.tcl flow/names.tcl))
$(RESULTS)/3_place.odb: $(STAMPS)/chains.sum

.PHONY: scan_sim scan_timing names_test
scan_sim: $(SCAN_ODB)
	mkdir -p $(SCAN_WORK)
	ODB=$(SCAN_ODB) NETLIST=$(SCAN_WORK)/knot_msr.v $(OPENROAD) -no_init -exit scripts/write_netlist.tcl
	python3 scripts/scan_sim.py --netlist $(SCAN_WORK)/knot_msr.v --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	  | tee $(SCAN_WORK)/scan_sim.log

scan_timing: $(SCAN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_shift.tcl RUN_LOG_NAME_STEM=check_shift ODB=$(CURDIR)/$(SCAN_ODB)

# NAME CHECK
# The tree and scan scripts refuse a name that an instance or a net already has.
names_test:
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit tests/names_test.tcl

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side, four cores each. The function checks write to
# a folder of their own, since a sign-off run empties its folder and make early uses the default one.
.PHONY: ci_function ci_flow
ci:
	$(MAKE) --no-print-directory -j2 ci_function ci_flow

ci_function:
	$(SIGNOFF) run signoff/knot_msr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# The flow's own steps run one at a time (-j1), as they do outside CI.
ci_flow:
	$(MAKE) -j1 names_test
	$(MAKE) -j1 place
	$(MAKE) -j1 early
	$(MAKE) -j1 checks
	$(MAKE) -j1 constraints_test

# SIGN-OFF
# A whole run from a clean checkout: the flow to the final database, the sign-off command in every
# mode, then the project's own checks. Every step runs to its end, and the summary holds each miss
# to signoff/pending (build/signoff/summary.txt).
OWN        = build/signoff/own
SOURCES    = signoff/knot_msr.sources.toml
OWN_CHECKS = scan_sim xsim clock_report label_loop vt_share floorplan_final
# SIGNOFF_FLAGS = --record writes the run's figures to runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff sources clock_report label_loop vt_share floorplan_final

signoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(OWN)
	rm -f $(OWN)/*.log $(OWN)/*.status
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES=$(OWN)/sources.toml \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl
	cmp $(OWN)/sources.toml $(SOURCES) || { echo "$(SOURCES) does not follow this floorplan: run make sources and commit it"; exit 1; }
	$(SIGNOFF) run signoff/knot_msr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(OWN)/signoff.log; echo $${PIPESTATUS[0]} > $(OWN)/signoff.status
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(RESULTS)/6_final.odb > $(OWN)/$$check.log 2>&1; echo $$? > $(OWN)/$$check.status; \
	  echo "$$check: exit $$(cat $(OWN)/$$check.status)"; \
	done
	python3 scripts/signoff_summary.py --report build/signoff/knot_msr/report.json --own $(OWN) \
	  --checks '$(OWN_CHECKS)' --pending signoff/pending --summary build/signoff/summary.txt \
	  --proposed build/signoff/pending.proposed; echo $$? > $(OWN)/summary.status
	$(MAKE) --no-print-directory signoff_eco; eco=$$?; base=$$(cat $(OWN)/summary.status); \
	  echo "base revision: $$([ $$base = 0 ] && echo passed or open || echo failed), see build/signoff/summary.txt"; \
	  echo "ECO revision: $$([ $$eco = 0 ] && echo passed or open || echo failed or not built), see build/signoff/summary_eco.txt"; \
	  [ $$base = 0 ] && [ $$eco = 0 ]

# Feed points of the drop analysis, generated from the floorplan's M9 straps and committed.
sources: $(RESULTS)/2_floorplan.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SOURCES=$(SOURCES) $(OPENROAD) -no_init -exit scripts/power_sources.tcl

# OWN CHECKS OF EITHER REVISION
# Each reads one revision's final database and the extraction of its sign-off run, the base
# revision's unless REVISION=eco. Their flow logs go to the revision's own folder.
REVISION    ?= base
signoff_name = $(if $(filter base,$(1)),knot_msr,knot_msr_$(1))
FINAL        = $(BUILD)/results/asap7/knot_msr/$(REVISION)/6_final.odb
PARASITICS   = build/signoff/$(call signoff_name,$(REVISION))/parasitics

# Signoff's own extraction is used where a run left it, else the flow's.
clock_report: $(FINAL)
	slow=$(PARASITICS)/SS.spef; fast=$(PARASITICS)/FF.spef; \
	[ -f $$slow ] || slow=$(dir $(FINAL))6_final.spef; [ -f $$fast ] || fast=$(dir $(FINAL))6_final.spef; \
	echo "parasitics: slow $$slow, fast $$fast"; \
	$(ORFS) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  ODB=$(CURDIR)/$(FINAL) SDC=constraints/func.sdc SLOW_SPEF=$$slow FAST_SPEF=$$fast

# The labeler's loop at SS, with the same choice of extraction. LOOP_ODB can name another run's
# database, which takes the flow's SPEF beside it unless LOOP_SPEF names one.
LOOP_ODB ?= $(FINAL)
LOOP_SDC ?= constraints/func.sdc

label_loop: $(LOOP_ODB)
	spef=$(PARASITICS)/SS.spef; [ -f $$spef ] || spef=$(dir $(FINAL))6_final.spef; \
	[ "$(LOOP_ODB)" = "$(FINAL)" ] || spef=$(dir $(LOOP_ODB))6_final.spef; \
	$(if $(LOOP_SPEF),spef=$(LOOP_SPEF);) echo "parasitics: $$spef"; \
	$(ORFS) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(CURDIR)/scripts/label_loop.tcl RUN_LOG_NAME_STEM=label_loop \
	  ODB=$(abspath $(LOOP_ODB)) SDC=$(LOOP_SDC) SPEF=$$spef

vt_share: $(FINAL)
	ODB=$(FINAL) $(OPENROAD) -no_init -exit scripts/vt_share.tcl

# The ECO revision keeps the base floorplan, so both are held to its utilization.
floorplan_final: $(FINAL)
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FINAL_ODB=$(FINAL) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# HAND-OFF VIEWS
# One folder for each revision: make views writes the base revision's into build/views/base, and
# make views_eco (VIEWS_REVISION=eco) the ECO revision's into build/views/eco. They come from the
# revision's final database and the flow's GDS, netlist and constraints. The VIEWS_* names can point
# at another stage's files, such as a copy of a global-route database.
VIEWS_REVISION ?= base
VIEWS           = build/views/$(VIEWS_REVISION)
VIEWS_WORK      = $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_RESULTS   = $(BUILD)/results/asap7/knot_msr/$(VIEWS_REVISION)
VIEWS_ODB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC      ?= $(VIEWS_RESULTS)/6_final.sdc
VIEWS_NETLIST  ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_GDS      ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_CHAINS   ?= $(VIEWS_RESULTS)/scan_chains.txt
VIEW_MODES      = func shift capture
VIEW_FILES      = $(addprefix $(VIEWS)/knot_msr,.gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib _chains.txt) \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS)/knot_msr_$(mode).sdc)

# Each corner's SPEF is the revision's sign-off extraction at that corner where a run left it,
# else the flow's. The kit has one set of extraction rules, so they all come from the same rules.
VIEWS_PARASITICS = build/signoff/$(call signoff_name,$(VIEWS_REVISION))/parasitics
VIEWS_SPEF      ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_SLOW_SPEF ?= $(firstword $(wildcard $(VIEWS_PARASITICS)/SS.spef) $(VIEWS_SPEF))
VIEWS_FAST_SPEF ?= $(firstword $(wildcard $(VIEWS_PARASITICS)/FF.spef) $(VIEWS_SPEF))

# The report step writes these with the final database.
$(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb ;

# An empty view is removed, so that the target fails and runs again.
define nonempty
@test -s $@ || { echo "$@ is missing or empty"; rm -f $@; exit 1; }
endef

.PHONY: views views_eco
views: $(VIEW_FILES)
	ls -l $^

views_eco:
	$(MAKE) --no-print-directory views VIEWS_REVISION=eco

$(VIEWS)/knot_msr.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@
	$(nonempty)

# The flow writes the netlist without supplies or physical-only cells.
$(VIEWS)/knot_msr.v: $(VIEWS_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@
	$(nonempty)
	@! grep -qwE 'VDD|VSS' $@ || { echo "$@ names a supply net"; rm -f $@; exit 1; }

# Chain 19 differs between the revisions by the ECO's ring flop.
$(VIEWS)/knot_msr_chains.txt: $(VIEWS_CHAINS)
	mkdir -p $(VIEWS)
	cp $< $@
	$(nonempty)

$(VIEWS)/knot_msr_slow.spef: $(VIEWS_SLOW_SPEF)
$(VIEWS)/knot_msr_fast.spef: $(VIEWS_FAST_SPEF)
$(VIEWS)/knot_msr_slow.spef $(VIEWS)/knot_msr_fast.spef:
	mkdir -p $(VIEWS)
	cp $< $@
	$(nonempty)

$(VIEWS)/knot_msr.lef: $(VIEWS_ODB) flow/abstract.tcl
	mkdir -p $(VIEWS)
	rm -f $@
	ODB=$(VIEWS_ODB) LEF=$@ $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/abstract.tcl
	$(nonempty)

# Each mode's constraints in one file, with the shared clocks, budgets and exceptions written in.
$(VIEWS)/knot_msr_%.sdc: constraints/%.sdc constraints/knot_msr.sdc
	mkdir -p $(VIEWS)
	sed -e '/^source constraints\/knot_msr.sdc/{r constraints/knot_msr.sdc' -e 'd;}' $< > $@
	$(nonempty)
	@! grep -q '^source constraints/' $@ || { echo "$@ still sources a project file"; rm -f $@; exit 1; }

# Timing models read the flow's written constraints without set_driving_cell, and each corner
# runs in a session of its own with its own SPEF. The session checks the model's clock-to-output
# arcs against its own arrivals (flow/model_check.tcl) and leaves no model where they differ.
$(VIEWS_WORK)/timing.sdc: $(VIEWS_SDC)
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS)/knot_msr_%.lib: $(VIEWS_ODB) $(VIEWS)/knot_msr_%.spef $(VIEWS_WORK)/timing.sdc flow/timing_view.tcl \
                         flow/model_check.tcl $(BUILD)/lib/fakeram_256x128_fast.lib
	mkdir -p $(VIEWS)
	rm -f $@
	$(ORFS) FLOW_VARIANT=$(VIEWS_REVISION) run RUN_SCRIPT=$(CURDIR)/flow/timing_view.tcl \
	  RUN_LOG_NAME_STEM=timing_view_$* VIEW_CORNER=$* ODB=$(abspath $(VIEWS_ODB)) \
	  SDC=$(abspath $(VIEWS_WORK)/timing.sdc) SPEF=$(abspath $(VIEWS)/knot_msr_$*.spef) LIBERTY=$(abspath $@)
	$(nonempty)

clean:
	rm -rf $(BUILD)

FORCE:

# ECO REVISION
# The diagonal rule stands as a patch on the frozen RTL and its testbenches, applied to copies in
# build/eco. The bench runs there on the ECO revision with the rule clear and set, and the base
# revision runs the diagonal case with the rule clear.
ECO       = build/eco
ECO_PATCH = eco/diagonal_link.patch
ECO_OUT  ?= $(ECO)/signoff

.PHONY: eco_rtl eco_bench
eco_rtl: $(ECO)/patched $(ECO)/design_eco.json

$(ECO)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv) tb/knot_msr_tb.sv tb/xsim/knot_msr_xsim_tb.sv
	rm -rf $(ECO)/rtl $(ECO)/tb $@
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	patch -p1 -d $(ECO) --no-backup-if-mismatch --forward < $(ECO_PATCH)
	touch $@

# The design descriptions and bench configurations of both revisions' ECO runs. The ECO
# revision's sign-off reads design_eco.json.
$(ECO)/design_eco.json: $(ECO)/patched eco/bench_config.py design.json signoff/knot_msr_eco.toml
	python3 eco/bench_config.py --work $(ECO)

eco_bench: $(ECO)/design_eco.json
	for set in eco eco_more base; do \
	  $(SIGNOFF) run $(ECO)/bench_$$set.toml --only design,bench --out $(ECO_OUT)/$$set -j $(NUM_CORES) || exit 1; \
	done

# ECO SYNTHESIS
# The patched RTL goes through the flow's own synthesis and scan swap under FLOW_VARIANT eco.
# eco_mapped.v keeps the hierarchical netlist from before the swap for the patch generator.
ECO_RESULTS = $(BUILD)/results/asap7/knot_msr/eco
ECO_RTL     = $(patsubst rtl/%,$(CURDIR)/$(ECO)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco

.PHONY: eco_synth
eco_synth: $(ECO_RESULTS)/1_synth.odb

$(BUILD)/eco_mapped.v: $(ECO)/patched flow/config.mk flow/register_names.tcl constraints/func.sdc
	$(ECO_ORFS) VERILOG_FILES='$(ECO_RTL)' do-yosys-canonicalize do-yosys
	cp $(ECO_RESULTS)/1_2_yosys.v $@

$(ECO_RESULTS)/1_synth.odb: $(BUILD)/eco_mapped.v flow/scan.tcl $(BUILD)/lib/fakeram_256x128_fast.lib
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan.tcl MAPPED_NETLIST=$(CURDIR)/$(BUILD)/eco_mapped.v
	$(ECO_ORFS) do-1_synth

# ECO LAYOUT
# The patch is generated against the netlist of the database that it edits, so that cut points and
# reused nets are that database's own. ECO_BASE_ODB can name the signed base database, with its
# chain list beside it. ECO_DETAILED_ROUTE=0 stops after the incremental global route.
ECO_BASE_ODB       ?= $(RESULTS)/5_6_clock.odb
ECO_BASE_CHAINS    ?= $(dir $(ECO_BASE_ODB))scan_chains.txt
ECO_BASE_NETLIST   ?= $(BUILD)/mapped.v
ECO_LAYOUT          = $(ECO)/layout
ECO_DETAILED_ROUTE ?= 1
ECO_BASE_SPEF      ?= $(RESULTS)/6_final.spef
# Every net is routed again along its guides, as in the base's ECO stage, apart from the clock nets
# that the patch leaves alone, which keep the base's wires (ECO_DIAGONAL_HOLD_CLOCK=1,
# flow/eco_route_held.tcl). ECO_DIAGONAL_HOLD_CLOCK=0 routes the clock tree again too, which make
# clock_wires then finds. ECO_DIAGONAL_FULL_ROUTE=0 routes the patch's nets alone, which did not
# converge for the slew stage (runs/eco_closure.rst).
ECO_DIAGONAL_FULL_ROUTE ?= 1
ECO_DIAGONAL_HOLD_CLOCK ?= 1
# ECO_DIAGONAL_HOLD_SIGNAL=1 holds every other net that the patch leaves alone with its wire too,
# so that only the changed nets are routed (flow/eco_route_held.tcl); on the current layout its
# route stalled at 2 violations and was stopped (runs/clock_wires.rst).
ECO_DIAGONAL_HOLD_SIGNAL ?= 0

.PHONY: eco_patch eco_layout
eco_patch: $(ECO_LAYOUT)/diagonal_patch.tcl

# The stamp holds the database's checksum, so that pointing ECO_BASE_ODB at another database
# generates the patch again whatever the file times.
$(eval $(call stamp,eco_base,$(ECO_BASE_ODB)))
$(STAMPS)/eco_base.sum: $(ECO_BASE_ODB)

$(ECO_LAYOUT)/database.v: $(STAMPS)/eco_base.sum eco/database_view.tcl
	mkdir -p $(ECO_LAYOUT)
	ODB=$(ECO_BASE_ODB) NETLIST=$@ LOCATIONS=$(ECO_LAYOUT)/locations.txt $(OPENROAD) -no_init -exit eco/database_view.tcl

$(ECO_LAYOUT)/diagonal_patch.tcl: $(ECO_LAYOUT)/database.v $(ECO_BASE_NETLIST) $(BUILD)/eco_mapped.v eco/patch_cells.py
	python3 eco/patch_cells.py --base $(ECO_BASE_NETLIST) --eco $(BUILD)/eco_mapped.v --database $< \
	  --locations $(ECO_LAYOUT)/locations.txt --tcl $@ | tee $(ECO_LAYOUT)/patch.log

eco_layout: $(ECO_LAYOUT)/diagonal_patch.tcl $(ECO_BASE_CHAINS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_diagonal.tcl RUN_LOG_NAME_STEM=5_4_diagonal \
	  ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_BASE_CHAINS=$(abspath $(ECO_BASE_CHAINS)) \
	  ECO_PATCH_TCL=$(abspath $<) ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) ECO_FULL_ROUTE=$(ECO_DIAGONAL_FULL_ROUTE) \
	  ECO_HOLD_CLOCK_WIRES=$(ECO_DIAGONAL_HOLD_CLOCK) ECO_HOLD_SIGNAL_WIRES=$(ECO_DIAGONAL_HOLD_SIGNAL) \
	  ECO_BASE_SPEF=$(abspath $(ECO_BASE_SPEF))

# Cells added, removed, resized and moved against the base database. The requirement allows 200
# added or moved.
ECO_COUNT_ODB ?= $(ECO_RESULTS)/6_1_fill.odb
ECO_BUDGET    ?= 200

.PHONY: eco_count
eco_count:
	mkdir -p $(ECO_LAYOUT)
	BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_COUNT_ODB) ECO_BUDGET=$(ECO_BUDGET) \
	  $(OPENROAD) -no_init -exit scripts/eco_count.tcl | tee $(ECO_LAYOUT)/eco_count.log

# Timing of a patched database on placement estimates, with the base for comparison.
ECO_TIMING_ODB ?= $(ECO_RESULTS)/5_4_diagonal.odb

.PHONY: eco_timing
eco_timing:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(notdir $(basename $(ECO_TIMING_ODB))) \
	  ODB=$(abspath $(ECO_TIMING_ODB)) TIMING_NAME=$(notdir $(basename $(ECO_TIMING_ODB)))

# Wires and vias of every clock net in the ECO revision against the base, where the requirements
# freeze the clock tree. Only the net that gains the new flop may differ.
CLOCK_WIRES_BASE ?= $(RESULTS)/6_final.odb
CLOCK_WIRES_ECO  ?= $(ECO_RESULTS)/6_final.odb
CLOCK_WIRES       = $(BUILD)/clock_wires

.PHONY: clock_wires
clock_wires:
	mkdir -p $(CLOCK_WIRES)
	ODB=$(CLOCK_WIRES_BASE) DEF=$(CLOCK_WIRES)/base.def $(OPENROAD) -no_init -exit scripts/write_def.tcl > $(CLOCK_WIRES)/base.log
	ODB=$(CLOCK_WIRES_ECO) DEF=$(CLOCK_WIRES)/eco.def $(OPENROAD) -no_init -exit scripts/write_def.tcl > $(CLOCK_WIRES)/eco.log
	python3 scripts/clock_wires.py --base $(CLOCK_WIRES)/base.def --eco $(CLOCK_WIRES)/eco.def | tee $(CLOCK_WIRES)/clock_wires.log; \
	  exit $${PIPESTATUS[0]}

# Worst port paths of a revision at each corner in func, from its final database and the sign-off
# run's extraction at that corner.
PORT_REVISION ?= base
PORT_RESULTS   = $(BUILD)/results/asap7/knot_msr/$(PORT_REVISION)
PORT_SIGNOFF   = build/signoff/$(call signoff_name,$(PORT_REVISION))/parasitics

.PHONY: port_timing
port_timing:
	for corner in slow fast; do \
	  spef=$(PORT_SIGNOFF)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  test -s $$spef || { echo "$$spef is missing: run the sign-off command first"; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=$(PORT_REVISION) run RUN_SCRIPT=$(CURDIR)/scripts/port_timing.tcl \
	    RUN_LOG_NAME_STEM=port_timing_$$corner PORT_CORNER=$$corner ODB=$(abspath $(PORT_RESULTS)/6_final.odb) \
	    PORT_SDC=$(CURDIR)/constraints/func.sdc SPEF=$(abspath $$spef) || exit 1; \
	done

# Register-by-register equivalence of the labeler and the ring in a patched database with the ECO
# synthesis, scan_en held low. It pairs registers by name and proves each next state.
ECO_EQUIV_ODB ?= $(ECO_RESULTS)/5_4_diagonal.odb
ECO_EQUIV      = $(ECO_LAYOUT)/equiv

.PHONY: eco_equiv
eco_equiv: $(ECO_RESULTS)/1_synth.odb
	mkdir -p $(ECO_EQUIV)
	ODB=$(ECO_EQUIV_ODB) NETLIST=$(ECO_EQUIV)/patched.v $(OPENROAD) -no_init -exit scripts/write_netlist.tcl
	eco/equiv_spot.sh $(ECO_EQUIV)/patched.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_EQUIV) | tee $(ECO_EQUIV)/equiv_spot.log

# Final report and GDS of the routed ECO database, as for the base. make signoff builds them from
# the signed base database.
.PHONY: eco_final
eco_final:
	test -s $(ECO_RESULTS)/6_1_fill.odb || { echo "$(ECO_RESULTS)/6_1_fill.odb is missing: run make eco_layout"; exit 1; }
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# The ECO revision's layout, its SLVT stage, and the driver stage for data slew (flow/eco_drive.tcl).
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/5_6_clock.odb $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco_layout ECO_BASE_ODB=$(RESULTS)/5_6_clock.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt \
	  VT_INPUT=$(abspath $(ECO_RESULTS)/6_1_fill.odb) VT_NAME=5_5_vt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_drive.tcl RUN_LOG_NAME_STEM=5_6_drive \
	  DRIVE_INPUT=$(abspath $(ECO_RESULTS)/5_5_vt.odb) DRIVE_SPEF=$(abspath $(ECO_RESULTS)/5_5_vt_start.spef) DRIVE_NAME=5_6_drive
	cp $(ECO_RESULTS)/5_6_drive.odb $@

$(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/6_1_fill.odb ;
$(RESULTS)/scan_chains.txt: $(RESULTS)/3_place.odb ;

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# ECO REVISION SIGN-OFF
# The sign-off command on signoff/knot_msr_eco.toml (build/signoff/knot_msr_eco), then the own
# checks on the ECO revision's final database, its chain list and its patched RTL, with the summary
# in build/signoff/summary_eco.txt. The command reads its pending rows, knot_msr_eco:*, from
# signoff/pending, and the own checks' rows of this revision stand in signoff/pending_eco.
ECO_OWN        = build/signoff/own_eco
ECO_OWN_CHECKS = scan_sim xsim clock_report label_loop vt_share floorplan_final clock_wires
ECO_CHECK_VARS = REVISION=eco SCAN_ODB=$(ECO_RESULTS)/6_final.odb SCAN_WORK=$(BUILD)/scan_eco \
                 XSIM=$(ECO)/xsim XSIM_TB=$(ECO)/tb/xsim \
                 XSIM_RTL='$(filter %/knot_pkg.sv,$(ECO_RTL)) $(filter-out %/knot_pkg.sv,$(ECO_RTL))'

.PHONY: signoff_eco
signoff_eco: $(ECO_RESULTS)/1_synth.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/scan_chains.txt $(ECO)/design_eco.json
	mkdir -p $(ECO_OWN)
	rm -f $(ECO_OWN)/*.log $(ECO_OWN)/*.status
	$(SIGNOFF) run signoff/knot_msr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_OWN)/signoff.log; echo $${PIPESTATUS[0]} > $(ECO_OWN)/signoff.status
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > $(ECO_OWN)/$$check.log 2>&1; echo $$? > $(ECO_OWN)/$$check.status; \
	  echo "$$check: exit $$(cat $(ECO_OWN)/$$check.status)"; \
	done
	python3 scripts/signoff_summary.py --name knot_msr_eco --report build/signoff/knot_msr_eco/report.json \
	  --own $(ECO_OWN) --checks '$(ECO_OWN_CHECKS)' --pending signoff/pending --own-pending signoff/pending_eco \
	  --summary build/signoff/summary_eco.txt --proposed build/signoff/pending_eco.proposed
