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
# The partition is stitched after placement, ahead of its clock tree
stage_inputs_scan_stitch = build/$(1)/place.odb
$(eval $(call stage_rules,erg_part,scan_stitch))
build/erg_part/scan_chains.tsv: build/erg_part/scan_stitch.odb ;

scan-erg_part: build/erg_part/scan_stitch.odb

# A random pattern through every chain of the final netlist in shift mode, at the typical corner's
# cell functions. The self-test ties one scan input low and must see the check fail.
SCAN_SHIFT_ARGS = --chains build/erg_part/scan_chains.tsv \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --macro-liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib \
  --model tb/models/sg13g2_slgcp_1.sv
SCAN_SHIFT_erg_part = $(SCAN_SHIFT_ARGS) --netlist build/erg_part/final.v --bench tb/scan/scan_shift_tb.sv
SCAN_SHIFT_erg = $(SCAN_SHIFT_ARGS) --netlist build/erg/final.v --partition-netlist build/erg_part/final.v \
  --top-chains build/erg/scan_chains.tsv --bench tb/scan/scan_shift_tb.sv
SCAN_SHIFT_INPUTS_erg_part = build/erg_part/final.v build/erg_part/scan_chains.tsv
SCAN_SHIFT_INPUTS_erg = build/erg/final.v build/erg/scan_chains.tsv $(SCAN_SHIFT_INPUTS_erg_part)

define scan_shift_rules
scan-shift-$(1): $$(SCAN_SHIFT_INPUTS_$(1))
	@$$(call run_scan_shift,$$(SCAN_SHIFT_$(1)) --work build/$(1)/scan_shift,build/$(1)/scan_shift.log) \
	  || (tail -30 build/$(1)/scan_shift.log; false)
	@sed -n '/^chain lengths/,$$$$p' build/$(1)/scan_shift.log

scan-shift-selftest-$(1): $$(SCAN_SHIFT_INPUTS_$(1))
	@if $$(call run_scan_shift,$$(SCAN_SHIFT_$(1)) --work build/$(1)/scan_shift_broken --break 2,build/$(1)/scan_shift_broken.log); then \
	  echo "selftest FAILED: a broken chain passed"; exit 1; else tail -8 build/$(1)/scan_shift_broken.log; echo "selftest passed: the broken chain was caught"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# The partition's chains of 1,310 and 1,311 flops must fail a bound of no difference at all
scan-balance-selftest: $(SCAN_SHIFT_INPUTS_erg_part)
	@if $(call run_scan_shift,$(SCAN_SHIFT_erg_part) --work build/erg_part/scan_shift_balance --max-spread 0,build/erg_part/scan_shift_balance.log); then \
	  echo "selftest FAILED: unequal chains passed"; exit 1; else grep -E '^chain spread|FAILED' build/erg_part/scan_shift_balance.log; \
	  echo "selftest passed: the unequal chains were caught"; fi

.PHONY: scan-erg_part scan-erg scan-balance-selftest $(foreach level,$(LEVELS),scan-shift-$(level) scan-shift-selftest-$(level))

# CLOCK TREE AND ROUTING
# The partition alone goes on from its scan stitching. Its routing stages run on 8 threads.
ROUTE_STAGES := cts grt drt
stage_inputs_cts = build/$(1)/scan_stitch.odb $(call sdc,$(1)) flow/corners.tcl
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

# TOP SCAN CHAINS
# Stitched on the placed top, each segment ending at its partition's scan_in pin
stage_inputs_top_scan = build/$(1)/place.odb build/erg_part/scan_chains.tsv $(call sdc,$(1))
$(eval $(call stage_rules,erg,top_scan))
build/erg/scan_chains.tsv: build/erg/top_scan.odb ;

scan-erg: build/erg/top_scan.odb

# HAND-OFF VIEWS OF THE TOP
# For chip integration: the top's abstract, its layout and a timing view a corner, each in a session
# of its own, with its final netlist, SPEF and constraints beside them
TOP_VIEWS := build/erg/views
TOP_VIEW_INPUTS := build/erg/final.odb $(TOP_VIEWS)/erg.sdc flow/top_views.tcl $(FLOW_COMMON) flow/erg.cfg.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/erg_part_$(corner).lib)

$(TOP_VIEWS)/erg.sdc: $(call sdc,erg)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

build/erg/views.sum: $(TOP_VIEW_INPUTS) FORCE
	$(call update_sum,$@,$(TOP_VIEW_INPUTS))

$(TOP_VIEWS)/erg.lef: build/erg/final.def build/erg_part/views/erg_part.lef flow/top_abstract.tcl
	@mkdir -p $(@D)
	@$(run_top_abstract) || (tail build/erg/views/abstract.log; false)
	@grep -c '^  PIN ' $@ | sed 's/^/top abstract pins: /'

$(TOP_VIEWS)/erg_%.lib: build/erg/views.sum
	@$(call run_top_view,$*,$(TOP_VIEWS)/erg.sdc)
	@grep -E '^worst slack' $(TOP_VIEWS)/$*.log

$(TOP_VIEWS)/erg.gds: build/erg/final.gds
	cp $< $@

HANDOFF := build/handoff
handoff: $(TOP_VIEWS)/erg.lef $(TOP_VIEWS)/erg.gds $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/erg_$(corner).lib) \
  build/erg/final.v build/erg/final.spef build/erg_part/final.v build/erg_part/final.spef
	@mkdir -p $(HANDOFF)
	cp $(TOP_VIEWS)/erg.lef $(TOP_VIEWS)/erg.gds $(TOP_VIEWS)/erg_*.lib $(HANDOFF)/
	cp build/erg/final.v $(HANDOFF)/erg.v
	cp build/erg/final.spef $(HANDOFF)/erg.spef
	cp build/erg_part/final.v $(HANDOFF)/erg_part.v
	cp build/erg_part/final.spef $(HANDOFF)/erg_part.spef
	for mode in func shift capture; do cp constraints/$$mode/erg.sdc $(HANDOFF)/erg_$$mode.sdc; done
	@ls $(HANDOFF)

# TOP CLOCK TREE AND ROUTING
# The top goes on from its scan stitching, timing the partitions by their views at slow and fast, on 8 threads
TOP_STAGES := top_cts top_grt top_drt
TOP_TIMING := $(call sdc,erg) flow/top_corners.tcl $(VIEWS)/erg_part_slow.lib $(VIEWS)/erg_part_fast.lib
stage_inputs_top_cts = build/$(1)/top_scan.odb $(TOP_TIMING)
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

# EQUIVALENCE
# Each level's final netlist against its RTL in functional mode. The self-test changes one gate of each
# netlist and must see both checks fail.
define equivalence_rules
$$(call synth_stages,$(1)): build/$(1)/synth.v ;

equiv-$(1): build/$(1)/final.v $$(call synth_stages,$(1))
	@$$(call run_equiv,$(1),build/$(1)/equiv,$$(SOURCES_$(1)))

equiv-selftest-$(1): build/$(1)/final.v $$(call synth_stages,$(1))
	@if $$(call run_equiv,$(1),build/$(1)/equiv_bad,$$(SOURCES_$(1)),$$(EQ_BAD_GATE)); then \
	  echo "selftest FAILED: $(1) passed with a changed gate"; exit 1; else echo "selftest passed: $(1) caught the changed gate"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equiv-selftest: $(foreach level,$(LEVELS),equiv-selftest-$(level))

# FOUR-STATE RUN AFTER RESET
# Both final netlists start from X with idle inputs and scan off. No control output of the top may be X or Z
# in any cycle out of reset. The self-test never asserts rst_n and must see the check fail.
XCHECK_FILES := build/erg/final.v build/erg_part/final.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/xcheck/erg_xcheck_tb.sv

xcheck: build/erg/final.v build/erg_part/final.v
	@mkdir -p build/xcheck
	@$(call run_xcheck,$(XCHECK_FILES),,build/xcheck/xcheck.log) && grep -q '^XCHECK PASS' build/xcheck/xcheck.log \
	  || (tail -20 build/xcheck/xcheck.log; false)
	@tail -12 build/xcheck/xcheck.log

xcheck-selftest: build/erg/final.v build/erg_part/final.v
	@mkdir -p build/xcheck
	@if $(call run_xcheck,$(XCHECK_FILES),+no_core_reset,build/xcheck/xcheck_bad.log); then \
	  echo "selftest FAILED: the run without reset passed"; exit 1; fi
	@grep -q '^XCHECK FAIL' build/xcheck/xcheck_bad.log || (tail -20 build/xcheck/xcheck_bad.log; false)
	@grep -E '^(ERROR|XCHECK)' build/xcheck/xcheck_bad.log; echo "selftest passed: the run without reset was caught"

# PICTURES
# Rendered under build/ and reduced to a few grey levels, which keeps each picture small
doc/images/%_placed.png: build/%/place.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,$*,place,$(CURDIR)/build/$*/placed_full.png)
	$(call shrink_picture,build/$*/placed_full.png,$@)
	@ls -l $@

doc/images/%_routed.png: build/%/final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call run_picture,$*,final,$(CURDIR)/build/$*/routed_full.png)
	$(call shrink_picture,build/$*/routed_full.png,$@)
	@ls -l $@

pictures: doc/images/erg_part_placed.png doc/images/erg_placed.png doc/images/erg_part_routed.png doc/images/erg_routed.png

# FLOORPLAN CHECK
check-floorplan: build/erg_part/place.def build/erg/place.def
	python3 scripts/check_floorplan.py erg_part build/erg_part/place.def
	python3 scripts/check_floorplan.py erg build/erg/place.def

# The check must fail on a partition whose first macro is turned to face away from its datapath
check-floorplan-selftest: build/erg_part/place.def
	python3 scripts/check_floorplan.py --rotate-first-macro build/erg_part/bad_rotated.def build/erg_part/place.def
	@if python3 scripts/check_floorplan.py erg_part build/erg_part/bad_rotated.def; then \
	  echo "selftest FAILED: a rotated macro passed"; exit 1; else echo "selftest passed: the rotated macro was caught"; fi

# CHECKS ACROSS THE HIERARCHY
# Sign-off times the top by the partition's Liberty views, so these checks read both levels' final
# layouts together. Each has a self-test that feeds it a bad input and must see it fail.
OWN := build/own
SELFTEST := $(OWN)/selftest
FLAT_MODES := func shift capture
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(mode)_slow $(mode)_fast)

# Parasitics, cells and hold buffers of each level's routed database
define own_level_rules
build/$(1)/own.sum: build/$(1)/final.odb flow/spef.tcl flow/sizes.tcl $(FLOW_COMMON) FORCE
	$$(call update_sum,$$@,build/$(1)/final.odb flow/spef.tcl flow/sizes.tcl $(FLOW_COMMON))

build/$(1)/final.spef: build/$(1)/own.sum
	@$$(call run_check,flow/spef.tcl,build/$(1)/spef.log,LEVEL=$(1) SDC=$$(call sdc,$(1))) \
	  || (grep -E '^spef|Error' build/$(1)/spef.log; false)
	@grep '^spef' build/$(1)/spef.log

build/$(1)/sizes.txt: build/$(1)/own.sum
	@$$(call run_check,flow/sizes.tcl,build/$(1)/sizes.log,LEVEL=$(1) SDC=$$(call sdc,$(1))) \
	  || (rm -f $$@; grep -E '^sizes|Error' build/$(1)/sizes.log; false)
	@grep '^sizes' build/$(1)/sizes.log

spef-$(1): build/$(1)/final.spef
endef
$(foreach level,$(LEVELS),$(eval $(call own_level_rules,$(level))))

spef: spef-erg_part spef-erg

# An unrouted database must not give a SPEF
spef-selftest: build/erg_part/place.odb
	@mkdir -p $(SELFTEST)
	@if $(call run_check,flow/spef.tcl,$(SELFTEST)/spef.log,LEVEL=erg_part SDC=$(call sdc,erg_part) STAGE=place \
	  SPEF=$(SELFTEST)/unrouted.spef); then echo "selftest FAILED: an unrouted database gave a SPEF"; exit 1; fi
	@grep -q 'signal nets without wires' $(SELFTEST)/spef.log
	@grep -E '^spef' $(SELFTEST)/spef.log
	@echo "selftest passed: the unrouted database was refused"

# Flat timing, one session for each mode and corner: setup at slow, hold at fast
FLAT_INPUTS := build/erg_part/final.v build/erg/final.v build/erg_part/final.spef build/erg/final.spef \
  $(foreach mode,$(FLAT_MODES),constraints/$(mode)/erg.sdc) flow/flat_setup.tcl flow/flat_timing.tcl flow/flat_clock.tcl

$(OWN)/flat.sum: $(FLAT_INPUTS) FORCE
	$(call update_sum,$@,$(FLAT_INPUTS))

flat_settings = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1)))

$(OWN)/flat_%.txt: $(OWN)/flat.sum
	@$(call run_check,flow/flat_timing.tcl,$(OWN)/flat_$*.log,$(call flat_settings,$*)) \
	  || (rm -f $@; grep -E '^flat|Error' $(OWN)/flat_$*.log; false)

flat-timing: $(foreach run,$(FLAT_RUNS),$(OWN)/flat_$(run).txt)
	@cat $^

# A core clock of 6 ns must fail setup
flat-timing-selftest: $(OWN)/flat.sum
	@mkdir -p $(SELFTEST)
	sed 's/-name clk -period 8.0/-name clk -period 6.0/' constraints/func/erg.sdc > $(SELFTEST)/func_6ns.sdc
	@if $(call run_check,flow/flat_timing.tcl,$(SELFTEST)/flat.log,MODE=func CORNER=slow OUT=$(SELFTEST) \
	  SDC=$(SELFTEST)/func_6ns.sdc); then echo "selftest FAILED: a 6 ns core clock passed"; exit 1; fi
	@grep -E '^flat func slow: setup WNS -' $(SELFTEST)/flat.log
	@echo "selftest passed: the 6 ns core clock was caught"

# Core clock spread and insertion over the registers of both levels, in functional mode at slow
$(OWN)/clock_func_slow.txt: $(OWN)/flat.sum
	@$(call run_check,flow/flat_clock.tcl,$(OWN)/clock_func_slow.log,MODE=func CORNER=slow) \
	  || (rm -f $@; grep -E '^clock|Error' $(OWN)/clock_func_slow.log; false)

clock-arrivals: $(OWN)/clock_func_slow.txt
	@cat $^

clock-arrivals-selftest: $(OWN)/flat.sum tests/own/clock_fault.sdc
	@mkdir -p $(SELFTEST)
	@if $(call run_check,flow/flat_clock.tcl,$(SELFTEST)/clock.log,MODE=func CORNER=slow OUT=$(SELFTEST) \
	  EXTRA_SDC=tests/own/clock_fault.sdc); then echo "selftest FAILED: a late partition clock passed"; exit 1; fi
	@grep -E '^fault|^clock clk registers.*FAIL$$' $(SELFTEST)/clock.log
	@echo "selftest passed: the late partition clock was caught"

# Hold buffers and sizes of each level and of the chip
SIZES := build/erg_part/sizes.txt build/erg/sizes.txt

hold-buffers: $(SIZES)
	python3 scripts/own_sizes.py hold $(SIZES)

sizes: $(SIZES)
	python3 scripts/own_sizes.py sizes $(SIZES)

# The partition's hold buffers raised to 3% of its cell area, and then a partition with unplaced cells
sizes-selftest: $(SIZES)
	@mkdir -p $(SELFTEST)
	awk '$$1 == "area_hold_buffers" { $$2 = 0.03 * cells } $$1 == "area_cells" { cells = $$2 } 1' \
	  build/erg_part/sizes.txt > $(SELFTEST)/hold_sizes.txt
	@if python3 scripts/own_sizes.py hold $(SELFTEST)/hold_sizes.txt build/erg/sizes.txt; then \
	  echo "selftest FAILED: 3% of hold buffers passed"; exit 1; fi
	sed 's/^count_unplaced .*/count_unplaced 12/' build/erg_part/sizes.txt > $(SELFTEST)/unplaced_sizes.txt
	@if python3 scripts/own_sizes.py sizes $(SELFTEST)/unplaced_sizes.txt build/erg/sizes.txt; then \
	  echo "selftest FAILED: unplaced cells passed"; exit 1; fi
	@echo "selftest passed: the hold share and the unplaced cells were caught"

# Floorplan targets on the final layouts, and the top's supply taps
check-floorplan-final: build/erg_part/final.def build/erg/final.def
	@status=0; for level in erg_part erg; do python3 scripts/check_floorplan.py --routed $$level build/$$level/final.def || status=1; \
	  done; exit $$status

# The taps of VDD listed as VSS and those of VSS as VDD
check-taps-selftest: build/erg/final.def
	@mkdir -p $(SELFTEST)
	sed 's/sources\.VDD/sources.SWAP/; s/sources\.VSS/sources.VDD/; s/sources\.SWAP/sources.VSS/' \
	  build/erg/power_sources.toml > $(SELFTEST)/swapped_sources.toml
	@if python3 scripts/check_floorplan.py erg build/erg/final.def $(SELFTEST)/swapped_sources.toml > $(SELFTEST)/taps.log; \
	  then echo "selftest FAILED: swapped taps passed"; exit 1; fi
	@grep '^FAIL  supply taps' $(SELFTEST)/taps.log
	@echo "selftest passed: the swapped taps were caught"

OWN_CHECKS := spef flat-timing clock-arrivals hold-buffers sizes check-floorplan-final
OWN_SELFTESTS := spef-selftest flat-timing-selftest clock-arrivals-selftest sizes-selftest check-taps-selftest \
  check-floorplan-selftest

# Every check runs, and the target fails at the end if one of them failed
own-checks:
	@failed=""; for check in $(OWN_SELFTESTS) $(OWN_CHECKS); do \
	  $(MAKE) -k --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; else echo "own checks passed"; fi

.PHONY: spef spef-selftest flat-timing flat-timing-selftest clock-arrivals clock-arrivals-selftest hold-buffers sizes \
        sizes-selftest check-floorplan-final check-taps-selftest own-checks $(foreach level,$(LEVELS),spef-$(level))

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

# SIGN-OFF
# Every level to GDS, the sign-off command whole on the partition and then on the top (whose levels check
# reads the partition's run), and the project's own checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_SIGNOFF_CHECKS := own-checks scan-shift-erg_part scan-shift-selftest-erg_part scan-shift-erg scan-shift-selftest-erg scan-balance-selftest equiv-erg_part equiv-erg equiv-selftest \
  xcheck xcheck-selftest

signoff: final-erg netlist-erg_part netlist-erg
	@failed=""; \
	for level in erg_part erg; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_$$level.log 2>&1 \
	    || failed="$$failed signoff-$$level"; \
	  tail -1 build/signoff_$$level.log; \
	done; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) -k --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; else echo "every sign-off step ran without a failure"; fi

# CONTINUOUS INTEGRATION
# The function checks that CI runs at both levels
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,goals

ci:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) bash scripts/ci.sh

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: FORCE signoff handoff bench-sim ci pictures check-floorplan check-floorplan-selftest tool-versions \
        $(foreach level,$(LEVELS),synth-$(level) place-$(level)) cts-erg_part grt-erg_part route-erg_part final-erg_part \
        views-erg_part cts-erg grt-erg route-erg final-erg netlist-erg_part netlist-erg \
        $(foreach level,$(LEVELS),equiv-$(level) equiv-selftest-$(level)) equiv-selftest xcheck xcheck-selftest
