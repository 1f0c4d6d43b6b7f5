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

.PHONY: all synth floorplan place checks early report congestion image ci clean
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

# SCAN
# Chains are stitched after global placement. The shift test and the shift timing check take the
# placed database unless SCAN_ODB names a later one, with the chain list beside it.
SCAN_ODB    ?= $(PLACED)
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_WORK    = $(BUILD)/scan

$(eval $(call stamp,chains,flow/chains.tcl))
$(RESULTS)/3_place.odb: $(STAMPS)/chains.sum

.PHONY: scan_sim scan_timing
scan_sim: $(SCAN_ODB)
	mkdir -p $(SCAN_WORK)
	ODB=$(SCAN_ODB) NETLIST=$(SCAN_WORK)/knot_msr.v $(OPENROAD) -no_init -exit scripts/write_netlist.tcl
	python3 scripts/scan_sim.py --netlist $(SCAN_WORK)/knot_msr.v --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	  | tee $(SCAN_WORK)/scan_sim.log

scan_timing: $(SCAN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_shift.tcl RUN_LOG_NAME_STEM=check_shift ODB=$(CURDIR)/$(SCAN_ODB)

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF) run signoff/knot_msr.toml --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) checks

clean:
	rm -rf $(BUILD)

FORCE:
