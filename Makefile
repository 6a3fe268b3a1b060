include tools/tools.mk

.DEFAULT_GOAL := place-erg
LEVELS := erg_part erg
STAGES := floorplan scan_replace pdn place

# SOURCES
# The RTL, package first, once it is there; until then a stand-in of each level under build/stub/
PACKAGE := rtl/erg_pkg.sv
RTL := $(if $(wildcard $(PACKAGE)),$(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv))))
SOURCES_erg_part := $(or $(RTL),build/stub/erg_part.sv)
SOURCES_erg := $(or $(RTL),build/stub/erg.sv build/stub/erg_part.sv)

# Functional constraints, or a plain SDC of our own while there are none
sdc = $(or $(wildcard constraints/func/$(1).sdc),build/sdc/$(1).sdc)

build/sdc/%.sdc: scripts/interim_sdc.py
	@mkdir -p $(@D)
	python3 $< $* > $@

# A stage is redone when the content of an input changes, not its date: its list of input hashes
# (build/LEVEL/STAGE.sum) is rewritten only when a hash differs.
define update_sum
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

FLOW_COMMON := flow/setup.tcl
stage_inputs_floorplan = build/$(1)/synth.v $(call sdc,$(1)) $(if $(filter erg,$(1)),build/erg_part/views/erg_part.lef)
stage_inputs_scan_replace = build/$(1)/floorplan.odb
stage_inputs_pdn = build/$(1)/scan_replace.odb $(if $(filter erg,$(1)),flow/top_power.tcl)
stage_inputs_place = build/$(1)/pdn.odb $(call sdc,$(1))

define level_rules
build/$(1)/synth.sum: $$(SOURCES_$(1)) $$(call sdc,$(1)) $$(SYNTH_SCRIPT) FORCE
	$$(call update_sum,$$@,$$(SOURCES_$(1)) $$(call sdc,$(1)) $$(SYNTH_SCRIPT))

build/$(1)/synth.v: build/$(1)/synth.sum
	@/usr/bin/time -f "$(1) synthesis: %e s, %M kB" $$(call run_synth,$(1),$$(call sdc,$(1)),$$@,$$(SOURCES_$(1)))
	@grep -E '^(cells|registers|area|worst slack) ' build/$(1)/synth.log

synth-$(1): build/$(1)/synth.v
place-$(1): build/$(1)/place.odb
endef

define stage_rules
build/$(1)/$(2).sum: $$(call stage_inputs_$(2),$(1)) flow/$(2).tcl $(FLOW_COMMON) flow/$(1).cfg.tcl FORCE
	$$(call update_sum,$$@,$$(call stage_inputs_$(2),$(1)) flow/$(2).tcl $(FLOW_COMMON) flow/$(1).cfg.tcl)

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@echo "$(1) $(2)"
	@/usr/bin/time -f "$(1) $(2): %e s, %M kB" $$(call run_stage,$(1),$(2),$$(call sdc,$(1)))

build/$(1)/$(2).def: build/$(1)/$(2).odb ;
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# The partition's abstract is written by its placement
build/erg_part/erg_part.lef: build/erg_part/place.odb ;

# SCAN CHAINS
# Stitched on the placed partition, outside the stage chain for now
stage_inputs_scan_stitch = build/$(1)/place.odb
$(eval $(call stage_rules,erg_part,scan_stitch))
build/erg_part/scan_stitch.v build/erg_part/scan_chains.tsv: build/erg_part/scan_stitch.odb ;

scan-erg_part: build/erg_part/scan_stitch.odb

# A random pattern through every chain of the stitched netlist in shift mode, at the typical corner's
# cell functions. The self-test ties one scan input low and must see the check fail.
SCAN_SHIFT_ARGS = --netlist build/erg_part/scan_stitch.v --chains build/erg_part/scan_chains.tsv \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib \
  --model tb/models/sg13g2_slgcp_1.sv --bench tb/scan/scan_shift_tb.sv

scan-shift-erg_part: build/erg_part/scan_stitch.odb
	@$(call run_scan_shift,$(SCAN_SHIFT_ARGS) --work build/erg_part/scan_shift,build/erg_part/scan_shift.log) \
	  || (tail -20 build/erg_part/scan_shift.log; false)
	@tail -6 build/erg_part/scan_shift.log

scan-shift-selftest-erg_part: build/erg_part/scan_stitch.odb
	@if $(call run_scan_shift,$(SCAN_SHIFT_ARGS) --work build/erg_part/scan_shift_broken --break 2,build/erg_part/scan_shift_broken.log); then \
	  echo "selftest FAILED: a broken chain passed"; exit 1; else tail -7 build/erg_part/scan_shift_broken.log; echo "selftest passed: the broken chain was caught"; fi

.PHONY: scan-erg_part scan-shift-erg_part scan-shift-selftest-erg_part

# CLOCK TREE AND ROUTING
# The partition alone goes on from placement. Its routing stages run on 8 threads.
ROUTE_STAGES := cts grt drt
stage_inputs_cts = build/$(1)/place.odb $(call sdc,$(1)) flow/corners.tcl
stage_inputs_grt = build/$(1)/cts.odb $(call sdc,$(1)) flow/corners.tcl
stage_inputs_drt = build/$(1)/grt.odb $(call sdc,$(1)) flow/corners.tcl
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rules,erg_part,$(stage))))
build/erg_part/grt.odb build/erg_part/drt.odb: THREADS := 8

# The routed layout goes where the sign-off configuration looks for it
build/erg_part/final.odb build/erg_part/final.def: build/erg_part/drt.odb ;

cts-erg_part: build/erg_part/cts.odb
grt-erg_part: build/erg_part/grt.odb
route-erg_part: build/erg_part/final.def

# LAYOUT STREAM
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
STREAM_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
STREAM_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds

build/erg_part/final.gds: build/erg_part/final.def flow/gds.py
	@/usr/bin/time -f "erg_part gds: %e s, %M kB" \
	  $(call run_gds,$<,$(STREAM_LEFS),$(STREAM_CELLS),$(PLATFORM)/sg13g2.map,$@) || (rm -f $@; tail $(@D)/gds.log; false)
	@tail -1 $(@D)/gds.log

final-erg_part: build/erg_part/final.gds

# PARTITION VIEWS
# Abstract, layout and a timing view a corner, taken from the routed partition. Every view is written in
# a session of its own, from constraints without the input driver, which the model would otherwise
# count into every arc.
VIEWS := build/erg_part/views
VIEW_CORNERS := slow typical fast
VIEW_INPUTS := build/erg_part/final.odb $(VIEWS)/erg_part.sdc flow/views.tcl $(FLOW_COMMON) flow/erg_part.cfg.tcl

$(VIEWS)/erg_part.sdc: $(call sdc,erg_part)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

build/erg_part/views.sum: $(VIEW_INPUTS) FORCE
	$(call update_sum,$@,$(VIEW_INPUTS))

$(VIEWS)/erg_part.lef: build/erg_part/views.sum
	@/usr/bin/time -f "erg_part abstract: %e s, %M kB" $(call run_view,erg_part,abstract,$(VIEWS)/erg_part.sdc)

$(VIEWS)/erg_part_%.lib: build/erg_part/views.sum
	@/usr/bin/time -f "erg_part $* view: %e s, %M kB" $(call run_view,erg_part,$*,$(VIEWS)/erg_part.sdc)
	@grep -E '^worst slack' $(VIEWS)/$*.log

$(VIEWS)/erg_part.gds: build/erg_part/final.gds
	cp $< $@

views-erg_part: $(VIEWS)/erg_part.lef $(VIEWS)/erg_part.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/erg_part_$(corner).lib)

# TOP CLOCK TREE AND ROUTING
# The top goes on from placement, timing the partitions by their views at slow and fast, on 8 threads
TOP_STAGES := top_cts top_grt top_drt
TOP_TIMING := $(call sdc,erg) flow/top_corners.tcl $(VIEWS)/erg_part_slow.lib $(VIEWS)/erg_part_fast.lib
stage_inputs_top_cts = build/$(1)/place.odb $(TOP_TIMING)
stage_inputs_top_grt = build/$(1)/top_cts.odb $(TOP_TIMING)
stage_inputs_top_drt = build/$(1)/top_grt.odb $(TOP_TIMING)
$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,erg,$(stage))))
$(foreach stage,$(TOP_STAGES),build/erg/$(stage).odb): THREADS := 8

build/erg/final.odb build/erg/final.def: build/erg/top_drt.odb ;

cts-erg: build/erg/top_cts.odb
grt-erg: build/erg/top_grt.odb
route-erg: build/erg/final.def

# The top's stream takes the partitions' layout from the partition's own GDS
TOP_STREAM_LEFS := $(STREAM_LEFS) $(VIEWS)/erg_part.lef
TOP_STREAM_CELLS := $(STREAM_CELLS) $(VIEWS)/erg_part.gds

build/erg/final.gds: build/erg/final.def $(VIEWS)/erg_part.lef $(VIEWS)/erg_part.gds flow/gds.py
	@/usr/bin/time -f "erg gds: %e s, %M kB" \
	  $(call run_gds,$<,$(TOP_STREAM_LEFS),$(TOP_STREAM_CELLS),$(PLATFORM)/sg13g2.map,$@) || (rm -f $@; tail $(@D)/gds.log; false)
	@tail -1 $(@D)/gds.log

final-erg: build/erg/final.gds views-erg_part

# FINAL NETLISTS
# Written from each level's routed database, for the project's own checks
define netlist_rules
build/$(1)/netlist.sum: build/$(1)/final.odb flow/netlist.tcl $(FLOW_COMMON) FORCE
	$$(call update_sum,$$@,build/$(1)/final.odb flow/netlist.tcl $(FLOW_COMMON))

build/$(1)/final.v: build/$(1)/netlist.sum
	@$$(call run_stage,$(1),netlist,$$(call sdc,$(1)))
	@tail -1 build/$(1)/netlist.log

netlist-$(1): build/$(1)/final.v
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rules,$(level))))

# PICTURES
# Rendered under build/ and reduced to a few grey levels, which keeps each picture small
doc/images/%_placed.png: build/%/place.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,$*,place,$(CURDIR)/build/$*/placed_full.png)
	$(call shrink_picture,build/$*/placed_full.png,$@)
	@ls -l $@

pictures: doc/images/erg_part_placed.png doc/images/erg_placed.png

# FLOORPLAN CHECK
check-floorplan: build/erg_part/place.def build/erg/place.def
	python3 scripts/check_floorplan.py erg_part build/erg_part/place.def
	python3 scripts/check_floorplan.py erg build/erg/place.def

# The check must fail on a partition whose first macro is turned to face away from its datapath
check-floorplan-selftest: build/erg_part/place.def
	python3 scripts/check_floorplan.py --rotate-first-macro build/erg_part/bad_rotated.def build/erg_part/place.def
	@if python3 scripts/check_floorplan.py erg_part build/erg_part/bad_rotated.def; then \
	  echo "selftest FAILED: a rotated macro passed"; exit 1; else echo "selftest passed: the rotated macro was caught"; fi

# POWER SOURCES CHECK
# The sign-off's [power] sources must be the taps that the top's grid stage draws
build/erg/power_sources.toml: build/erg/pdn.odb ;

check-power-sources: build/erg/power_sources.toml
	python3 scripts/check_power_sources.py signoff/erg.toml $<

# The check must fail once one of the drawn taps is moved
check-power-sources-selftest: build/erg/power_sources.toml
	python3 scripts/check_power_sources.py --move-first-tap build/erg/bad_power_sources.toml signoff/erg.toml $<
	@if python3 scripts/check_power_sources.py signoff/erg.toml build/erg/bad_power_sources.toml; then \
	  echo "selftest FAILED: a moved tap passed"; exit 1; else echo "selftest passed: the moved tap was caught"; fi

.PHONY: check-power-sources check-power-sources-selftest

# BENCH RUNS IN THE TEAM'S SIMULATOR
bench-sim:
	$(run_bench_sim)

# CONTINUOUS INTEGRATION
# The function checks that CI runs at both levels
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,goals

ci:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) bash scripts/ci.sh

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: FORCE bench-sim ci pictures check-floorplan check-floorplan-selftest tool-versions \
        $(foreach level,$(LEVELS),synth-$(level) place-$(level)) cts-erg_part grt-erg_part route-erg_part final-erg_part \
        views-erg_part cts-erg grt-erg route-erg final-erg netlist-erg_part netlist-erg
