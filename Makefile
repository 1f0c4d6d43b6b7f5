FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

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

.PHONY: all synth floorplan place cts grt route final checks early report congestion image ci clean
all: place

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their time.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef

$(eval $(call stamp,yosys,$(RTL) constraints/func.sdc flow/config.mk))
$(eval $(call stamp,scan,flow/scan.tcl $(CONSTRAINTS)))
$(eval $(call stamp,floorplan,flow/config.mk flow/setup.tcl flow/size.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/power.tcl))
$(eval $(call stamp,place,flow/config.mk flow/placed.tcl))
$(eval $(call stamp,cts,flow/config.mk flow/cts.mk flow/clock.tcl flow/clocked.tcl flow/report.tcl constraints/func.sdc constraints/knot_msr.sdc))
$(eval $(call stamp,grt,flow/config.mk flow/grt.mk flow/layers.tcl flow/antennas.tcl flow/report.tcl))
$(eval $(call stamp,route,flow/config.mk))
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

$(BUILD)/core.mk: $(RESULTS)/1_synth.odb flow/size.tcl flow/setup.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/size.tcl CORE_FILE=$(CURDIR)/$@

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(BUILD)/core.mk $(STAMPS)/floorplan.sum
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

# FINAL REPORT AND VIEWS
# The report step writes 6_final.odb, .def, .v and .spef together.
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# CHECKS
# Constraints of every mode against the placed design, then the floorplan and scan targets.
PLACED = $(RESULTS)/3_place.odb

checks: $(PLACED)
	for mode in func shift capture; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=constraints_$$mode \
	    ODB=$(CURDIR)/$(PLACED) MODE=$$mode || exit 1; \
	done
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | tee $(BUILD)/check_floorplan.log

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

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF) run signoff/knot_msr.toml --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) checks

clean:
	rm -rf $(BUILD)

FORCE:
