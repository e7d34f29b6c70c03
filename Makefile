include tools/tools.mk
include tools/grade.mk

LANES ?= 2
NUM_CORES ?= 4

BUILD := build
STAMPS ?= $(BUILD)/stamps

# build is a link into the machine's cache, which may not exist yet
$(shell mkdir -p "$$(readlink -f $(BUILD))")
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(filter-out flow/sdc/handoff.sdc,$(wildcard flow/sdc/*.sdc))

PHONY_GRADE := grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-layout grade-picture grade-check-placed \
  grade-equiv grade-equiv-bad grade-early grade-check-floorplan grade-sram-paths grade-own-checks grade-signoff grade-drc-extra \
  grade-handoff grade-bench check-reset-grade check-floorplan-final
.PHONY: $(PHONY_GRADE) all synth floorplan place cts route final signoff drc-extra handoff handoff-1.0 bench early equiv check-placed check-floorplan ci clean FORCE \
  check-reset test-checks check-scan check-skew check-hold check-ir check-pins own-checks
all: final

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a
# stage is redone when the content of its inputs changes, whatever their dates.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/kiowa_dbf.v

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,design.json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES) $(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(LANES) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "cells|area" $(SYNTH_DIR)/reports/area.rpt | head -5

synth: $(NETLIST)

# LAYOUT
# The stock flow works in build/flow from the synthesized netlist and the layout constraints.
FLOW_WORK ?= $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kiowa_dbf/base
FLOW_SETTINGS := flow/config.mk $(filter-out flow/scripts/handoff_%.tcl,$(wildcard flow/scripts/*.tcl flow/*.json)) $(SDC) tools/tools.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) SDC_FILE=$(CURDIR)/flow/sdc/layout.sdc \
  NUM_CORES=$(NUM_CORES) $(call FLOW_KEEP_NETLIST,$(RESULTS))

$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_SETTINGS),$(LAYOUT_VERSION))

# The netlist and constraints enter the stock flow as if its own synthesis had made them.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp flow/sdc/layout.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS),)

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) place

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(RESULTS)/3_place.odb $(FLOW_SETTINGS),)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) cts

$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(RESULTS)/4_cts.odb $(FLOW_SETTINGS),)

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) route

# TIMING ECO
# Rounds on the routed design, each at one mode and corner: hold pads in shift, capture and func at
# the fast and typical corners, then setup repair in func at the slow corner.
ECO_ROUNDS = shift/fast/hold capture/fast/hold shift/typ/hold capture/typ/hold func/fast/hold func/slow/setup
ECO_MARGINS = ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.03 ECO_INPUT_HOLD_MARGIN=0.15

$(STAMPS)/eco.hash: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(RESULTS)/5_route.odb $(FLOW_SETTINGS),$(ECO_ROUNDS) $(ECO_MARGINS))

# A round that stops writes no database, which ends the loop.
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_4_* $(RESULTS)/6_*
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_input.odb
	for round in $(ECO_ROUNDS); do \
	  set -- $$(echo $$round | tr / ' '); \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$$1_$$2 \
	    ECO_INPUT=$(CURDIR)/$(RESULTS)/5_4_eco_input.odb ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_4_eco_output.odb \
	    ECO_WORK=$(CURDIR)/$(FLOW_WORK)/objects/eco ECO_MODE=$$1 ECO_CORNER=$$2 ECO_REPAIR=$$3 $(ECO_MARGINS) \
	    > /dev/null; \
	  mv $(RESULTS)/5_4_eco_output.odb $(RESULTS)/5_4_eco_input.odb || exit 1; \
	done
	mv $(RESULTS)/5_4_eco_input.odb $@

# The finish step reads the ECO's database in place of its own fill step, which only copies here.
$(STAMPS)/final.hash: $(RESULTS)/5_4_eco.odb FORCE
	$(call content_stamp,$(RESULTS)/5_4_eco.odb $(FLOW_SETTINGS),)

$(RESULTS)/6_final.odb: $(STAMPS)/final.hash
	rm -f $(RESULTS)/6_*
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report do-gds

# Sign-off reads DEF and Verilog
%.def %.v: %.odb
	$(EXPORT_LAYOUT) $< $*.def $*.v > $*.export.log 2>&1 || { tail -20 $*.export.log; exit 1; }

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def

# CHECKS
# Constraints, macros and supplies of the placed design
check-placed: $(RESULTS)/3_place.odb
	$(CHECK_PLACED) $< flow/sdc/layout.sdc $(BUILD)/checks/placed

# Floorplan and scan targets, after the check's own test on its bad layout
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
check-floorplan: $(RESULTS)/3_place.def
	sh scripts/test_check_floorplan.sh
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --chains $(RESULTS)/scan_chains.txt \
	  --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# The placed netlist, scan included, against the RTL in functional mode
equiv: $(RESULTS)/3_place.v
	$(EQUIVALENCE) $< $(BUILD)/equiv $(LANES) $(SYNTH_DIR)/stages $(RTL)

# Constraints and taps of the placed design in every mode and corner
early: $(RESULTS)/3_place.def
	signoff run signoff/kiowa_dbf.toml -j 4 --early $< --out $(BUILD)/signoff/early

# The kit's DRC with its extra rules on the final GDS, which the sign-off run leaves out at this size
DRC_EXTRA := $(BUILD)/signoff/drc_extra
DRC_EXTRA_CORES ?= 6
# Every time-out is doubled, as for releases 1.1 and 1.2: at the configuration's own, two parts of the
# deck were stopped after three hours on release 1.0's GDS.
drc-extra: $(RESULTS)/6_final.def
	mkdir -p $(DRC_EXTRA)
	grep -q '^extra_rules = false$$' signoff/kiowa_dbf.toml
	grep -q '^patience = 3$$' signoff/kiowa_dbf.toml
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 3$$/patience = 6/' \
	  signoff/kiowa_dbf.toml > $(BUILD)/signoff/kiowa_dbf_drc_extra.toml
	signoff run $(BUILD)/signoff/kiowa_dbf_drc_extra.toml -j $(DRC_EXTRA_CORES) --only drc --out $(DRC_EXTRA)/run


# THE 135 MHZ GRADE (RELEASE 1.4)
# The sources of release 1.0 with the patches of releases 1.1, 1.3 and 1.4, applied in turn to a
# copy, as a new layout from synthesis at 7.407 ns with constraints, settings and build folders of
# its own. No input of a 1.0 stage is shared with a changed file.
GRADE := $(BUILD)/grade
GRADE_SDC := $(wildcard flow/grade/sdc/*.sdc)
GRADE_SETTINGS := flow/grade/config.mk $(wildcard flow/grade/scripts/*.tcl) $(GRADE_SDC) \
  $(filter-out flow/config.mk,$(FLOW_SETTINGS)) tools/grade.mk

# The copy's design file names the copied files, at the grade's period (the bench takes it as
# +period_ns) and with the directed runs of releases 1.3 and 1.4, so that the grade's sign-off
# reads them and the locked rtl/ stays as released.
GRADE_SRC := $(GRADE)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PATCHES := eco/rtl.patch eco/verification.patch eco/metal/rtl.patch eco/metal/verification.patch \
  eco/restart/rtl.patch eco/restart/verification.patch
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL))

$(STAMPS)/grade_src.hash: FORCE
	$(call content_stamp,design.json $(RTL) $(wildcard model/*.sv tb/*.sv) $(GRADE_PATCHES) scripts/eco_design.py \
	  scripts/grade_design.py scripts/directed_runs.py,)

$(GRADE_DESIGN): $(STAMPS)/grade_src.hash
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl model tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ $(GRADE_SRC)
	python3 scripts/grade_design.py $@ $@
	python3 scripts/directed_runs.py $@

grade-src: $(GRADE_DESIGN)

# The mode constraints under the names that the frozen synthesis and round scripts read
GRADE_SDC_ROOT := $(GRADE)/sdc_root
$(GRADE_SDC_ROOT)/flow/sdc:
	mkdir -p $(GRADE_SDC_ROOT)/flow
	ln -sfn $(CURDIR)/flow/grade/sdc $@
	ln -sfn $(CURDIR)/flow/grade $(GRADE_SDC_ROOT)/flow/grade

GRADE_SYNTH := $(GRADE)/synth
GRADE_NETLIST := $(GRADE_SYNTH)/kiowa_dbf.v

$(STAMPS)/grade_synth.hash: $(GRADE_DESIGN) FORCE
	$(call content_stamp,$(GRADE_RTL) $(GRADE_SDC) tools/synth.tcl tools/tools.mk tools/grade.mk,LANES=$(LANES) $(SYNTH_VERSION))

$(GRADE_NETLIST): $(STAMPS)/grade_synth.hash | $(GRADE_SDC_ROOT)/flow/sdc
	rm -rf $(GRADE_SYNTH)/stages
	mkdir -p $(GRADE_SYNTH)
	$(GRADE_SYNTHESIZE) $(GRADE_SDC_ROOT) $(CURDIR)/$@ $(CURDIR)/$(GRADE_SYNTH)/stages $(CURDIR)/$(GRADE_SYNTH)/reports \
	  $(LANES) $(addprefix $(CURDIR)/,$(GRADE_RTL)) > $(GRADE_SYNTH)/synth.log 2>&1 || { tail -30 $(GRADE_SYNTH)/synth.log; exit 1; }
	! grep -E "SDC-[0-9]+" $(GRADE_SYNTH)/synth.log
	grep -E "cells|area" $(GRADE_SYNTH)/reports/area.rpt | head -5

grade-synth: $(GRADE_NETLIST)

# GRADE LAYOUT
GRADE_FLOW_WORK := $(GRADE)/flow
GRADE_RESULTS := $(GRADE_FLOW_WORK)/results/ihp-sg13g2/kiowa_dbf/grade
GRADE_CORES ?= $(NUM_CORES)
GRADE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/grade/config.mk \
  WORK_HOME=$(GRADE_FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(GRADE_NETLIST) SDC_FILE=$(CURDIR)/flow/grade/sdc/layout.sdc \
  GRADE_SDC_ROOT=$(CURDIR)/$(GRADE_SDC_ROOT) NUM_CORES=$(GRADE_CORES) $(call FLOW_KEEP_NETLIST,$(GRADE_RESULTS))

$(STAMPS)/grade_floorplan.hash: $(GRADE_NETLIST) FORCE
	$(call content_stamp,$(GRADE_NETLIST) $(GRADE_SETTINGS),$(LAYOUT_VERSION))

$(GRADE_RESULTS)/2_floorplan.odb: $(STAMPS)/grade_floorplan.hash | $(GRADE_SDC_ROOT)/flow/sdc
	mkdir -p $(GRADE_RESULTS)
	rm -f $(GRADE_RESULTS)/1_synth.* $(GRADE_RESULTS)/2_* $(GRADE_RESULTS)/3_* $(GRADE_RESULTS)/4_* $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_*
	cp $(GRADE_NETLIST) $(GRADE_RESULTS)/1_2_yosys.v
	cp flow/grade/sdc/layout.sdc $(GRADE_RESULTS)/1_2_yosys.sdc
	$(GRADE_FLOW) floorplan

$(STAMPS)/grade_place.hash: $(GRADE_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(GRADE_RESULTS)/2_floorplan.odb $(GRADE_SETTINGS),)

$(GRADE_RESULTS)/3_place.odb: $(STAMPS)/grade_place.hash
	rm -f $(GRADE_RESULTS)/3_* $(GRADE_RESULTS)/4_* $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_*
	$(GRADE_FLOW) place

$(STAMPS)/grade_cts.hash: $(GRADE_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(GRADE_RESULTS)/3_place.odb $(GRADE_SETTINGS),)

$(GRADE_RESULTS)/4_cts.odb: $(STAMPS)/grade_cts.hash
	rm -f $(GRADE_RESULTS)/4_* $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_*
	$(GRADE_FLOW) cts

$(STAMPS)/grade_route.hash: $(GRADE_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(GRADE_RESULTS)/4_cts.odb $(GRADE_SETTINGS),)

$(GRADE_RESULTS)/5_route.odb: $(STAMPS)/grade_route.hash
	rm -f $(GRADE_RESULTS)/5_* $(GRADE_RESULTS)/6_*
	$(GRADE_FLOW) route

# The timing rounds of release 1.0, each at one mode and corner, on the grade's routed design
GRADE_ECO_ROUNDS ?= $(ECO_ROUNDS)
GRADE_ECO_MARGINS ?= $(ECO_MARGINS)

$(STAMPS)/grade_eco.hash: $(GRADE_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(GRADE_RESULTS)/5_route.odb $(GRADE_SETTINGS),$(GRADE_ECO_ROUNDS) $(GRADE_ECO_MARGINS))

# First, any return flop that a stage moved beyond the floorplan target goes back beside its pin.
$(GRADE_RESULTS)/5_4_eco.odb: $(STAMPS)/grade_eco.hash
	rm -f $(GRADE_RESULTS)/5_4_* $(GRADE_RESULTS)/6_*
	$(GRADE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/grade/scripts/eco_return.tcl RUN_LOG_NAME_STEM=5_4_eco_return \
	  ECO_INPUT=$(CURDIR)/$(GRADE_RESULTS)/5_route.odb ECO_OUTPUT=$(CURDIR)/$(GRADE_RESULTS)/5_4_eco_input.odb \
	  ECO_WORK=$(CURDIR)/$(GRADE_FLOW_WORK)/objects/eco > /dev/null
	for round in $(GRADE_ECO_ROUNDS); do \
	  set -- $$(echo $$round | tr / ' '); \
	  $(GRADE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/grade/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$$1_$$2 \
	    ECO_INPUT=$(CURDIR)/$(GRADE_RESULTS)/5_4_eco_input.odb ECO_OUTPUT=$(CURDIR)/$(GRADE_RESULTS)/5_4_eco_output.odb \
	    ECO_WORK=$(CURDIR)/$(GRADE_FLOW_WORK)/objects/eco ECO_MODE=$$1 ECO_CORNER=$$2 ECO_REPAIR=$$3 $(GRADE_ECO_MARGINS) \
	    > /dev/null; \
	  mv $(GRADE_RESULTS)/5_4_eco_output.odb $(GRADE_RESULTS)/5_4_eco_input.odb || exit 1; \
	done
	mv $(GRADE_RESULTS)/5_4_eco_input.odb $@

$(STAMPS)/grade_final.hash: $(GRADE_RESULTS)/5_4_eco.odb FORCE
	$(call content_stamp,$(GRADE_RESULTS)/5_4_eco.odb $(GRADE_SETTINGS),)

$(GRADE_RESULTS)/6_final.odb: $(STAMPS)/grade_final.hash
	rm -f $(GRADE_RESULTS)/6_*
	cp $(GRADE_RESULTS)/5_4_eco.odb $(GRADE_RESULTS)/6_1_fill.odb
	cp $(GRADE_RESULTS)/5_route.sdc $(GRADE_RESULTS)/6_1_fill.sdc
	$(GRADE_FLOW) do-6_final.sdc do-6_report do-gds

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb
grade-place: $(GRADE_RESULTS)/3_place.odb
grade-cts: $(GRADE_RESULTS)/4_cts.odb
grade-route: $(GRADE_RESULTS)/5_route.odb
grade-layout: $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.v


# The picture of the grade's layout, with the spare cells in red; runs/layout.png is a copy
PICTURE := $(BUILD)/picture
grade-picture: $(GRADE_RESULTS)/6_final.def
	mkdir -p $(PICTURE)
	python3 scripts/eco_cells.py $(GRADE_RESULTS)/6_final.def spare_ > $(PICTURE)/spare_cells.txt
	klayout -zz -r scripts/layout_picture.py -rd gds=$(GRADE_RESULTS)/6_final.gds \
	  -rd png=$(abspath $(PICTURE))/layout_grade.png -rd marks=$(PICTURE)/spare_cells.txt

# GRADE CHECKS
# The placed design, the equivalence of its netlist, the early sign-off and the floorplan and scan
# targets, as for release 1.0, and the utilization at the floorplan
grade-check-placed: $(GRADE_RESULTS)/3_place.odb
	$(CHECK_PLACED) $< flow/grade/sdc/layout.sdc $(GRADE)/checks/placed

grade-equiv: $(GRADE_RESULTS)/3_place.v
	EQUIV_SPARE_FLOPS=1 $(EQUIVALENCE) $< $(GRADE)/equiv $(LANES) $(GRADE_SYNTH)/stages $(GRADE_RTL)

# The step's own test: a spare flop's output moved onto a NAND input must fail it before any proof
grade-equiv-bad: $(GRADE_RESULTS)/3_place.v
	rm -rf $(GRADE)/equiv_bad
	mkdir -p $(GRADE)/equiv_bad/netlist
	cp $(GRADE_RESULTS)/1_2_yosys.v $(GRADE)/equiv_bad/netlist/
	python3 tests/cases/spare_flop_rewired.py $< $(GRADE)/equiv_bad/netlist/3_place.v
	EQUIV_SPARE_FLOPS=1 $(EQUIVALENCE) $(GRADE)/equiv_bad/netlist/3_place.v $(GRADE)/equiv_bad/work $(LANES) \
	  $(GRADE_SYNTH)/stages $(GRADE_RTL) > $(GRADE)/equiv_bad/equiv.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "MISSED the equivalence step passed a spare flop that drives logic"; exit 1; fi
	grep "spare flop .* drives" $(GRADE)/equiv_bad/equiv.log

grade-early: $(GRADE_RESULTS)/3_place.def $(GRADE_DESIGN)
	signoff run signoff/kiowa_dbf_135.toml -j 4 --early $< --out $(BUILD)/signoff/grade_early

grade-check-floorplan: $(GRADE_RESULTS)/2_floorplan.def $(GRADE_RESULTS)/3_place.def
	sh scripts/test_check_floorplan.sh
	python3 scripts/check_floorplan.py --def $(GRADE_RESULTS)/2_floorplan.def --stage floorplan --config flow/grade/config.mk $(LAYOUT_LEFS)
	python3 scripts/check_floorplan.py --def $(GRADE_RESULTS)/3_place.def --config flow/grade/config.mk \
	  --chains $(GRADE_RESULTS)/scan_chains.txt $(LAYOUT_LEFS)

# SRAM input and read paths, placed against routed (design review G-3). A record for the run table,
# not a check with a limit: each session must time both kinds of path, or the target fails.
grade-sram-paths: $(GRADE_RESULTS)/3_place.odb $(GRADE_RESULTS)/6_final.odb
	mkdir -p $(GRADE_CHECKS)
	SRAM_STAGE=placed SRAM_DATABASE=$(GRADE_RESULTS)/3_place.odb SRAM_SDC=flow/grade/sdc/layout.sdc \
	  $(LAYOUT_RUN) scripts/sram_paths.tcl > $(GRADE_CHECKS)/sram_placed.log 2>&1
	SRAM_STAGE=routed SRAM_DATABASE=$(GRADE_RESULTS)/6_final.odb SRAM_SDC=flow/grade/sdc/func.sdc \
	  SRAM_SPEF=$(GRADE_RESULTS)/6_final.spef $(LAYOUT_RUN) scripts/sram_paths.tcl > $(GRADE_CHECKS)/sram_routed.log 2>&1
	grep -h -E "^(placed|routed) (input|read) " $(GRADE_CHECKS)/sram_placed.log $(GRADE_CHECKS)/sram_routed.log \
	  > $(GRADE_CHECKS)/sram_paths.txt
	test $$(wc -l < $(GRADE_CHECKS)/sram_paths.txt) -eq 4
	cat $(GRADE_CHECKS)/sram_paths.txt

# The project's checks on the grade's final layout, with the patched RTL and the grade's settings, and
# the floorplan and scan targets again on the final DEF
GRADE_CHECKS := $(GRADE)/checks
GRADE_OWN_CHECKS = check-reset-grade check-scan check-skew check-hold check-ir check-pins check-floorplan-final

check-reset-grade: $(GRADE_DESIGN)
	$(RESET_CHECK) $(GRADE_RTL)

grade-own-checks: $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.v
	$(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(GRADE_RESULTS) CHECKS=$(GRADE_CHECKS) \
	  OWN_CHECKS="$(GRADE_OWN_CHECKS)" CHECK_SHIFT_SDC=flow/grade/sdc/shift.sdc CHECK_CONFIG=flow/grade/config.mk

# The whole sign-off of the grade alone
grade-signoff: $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.v $(GRADE_DESIGN) $(RESULTS)/6_final.def
	status=0; signoff run signoff/kiowa_dbf_135.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/grade || status=$$?; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# SIGNING OFF EVERY LEVEL
# SIGNOFF_ARGS takes --release or --record for a release run
SIGNOFF_ARGS ?=
# Release 1.0 and the 135 MHz grade, each with its own checks
signoff: $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.v $(GRADE_DESIGN)
	status=0; signoff run signoff/kiowa_dbf.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/kiowa_dbf_135.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/grade || status=$$?; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

# The same extra DRC rules on the GDS of the 135 MHz grade, with the doubled time-outs
GRADE_DRC_EXTRA := $(BUILD)/signoff/grade_drc_extra
grade-drc-extra: $(GRADE_RESULTS)/6_final.def $(GRADE_DESIGN)
	mkdir -p $(GRADE_DRC_EXTRA)
	grep -q '^extra_rules = false$$' signoff/kiowa_dbf_135.toml
	grep -q '^patience = 3$$' signoff/kiowa_dbf_135.toml
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = 3$$/patience = 6/' \
	  signoff/kiowa_dbf_135.toml > $(BUILD)/signoff/kiowa_dbf_135_drc_extra.toml
	signoff run $(BUILD)/signoff/kiowa_dbf_135_drc_extra.toml -j $(DRC_EXTRA_CORES) --only drc --out $(GRADE_DRC_EXTRA)/run

# HAND-OFF VIEWS
# GDS, abstract, timing views by corner, netlist, parasitics and the mode constraints for chip integration
HANDOFF := $(BUILD)/handoff
# Timing and IR reports are copied from the sign-off run of the released layout and the shift IR check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_SHIFT_IR ?= $(BUILD)/checks/ir
handoff-1.0: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(SDC) flow/sdc/handoff.sdc $(wildcard flow/scripts/handoff_*.tcl) \
  flow/scripts/outline.tcl scripts/handoff.sh $(wildcard scripts/handoff_*.py)
	LAYOUT_RUN="$(LAYOUT_RUN)" HANDOFF_SHIFT_IR=$(HANDOFF_SHIFT_IR) sh scripts/handoff.sh $(RESULTS) $(HANDOFF) $(HANDOFF_SIGNOFF)
	LAYOUT_RUN="$(LAYOUT_RUN)" sh scripts/test_handoff_checks.sh $(HANDOFF) $(HANDOFF)/tests $(RESULTS) $(HANDOFF_SIGNOFF) \
	  $(HANDOFF_SHIFT_IR)

# Release 1.2: the grade's views from its own constraints, sign-off run and checks, with its spare cells
GRADE_HANDOFF := $(GRADE)/handoff
GRADE_HANDOFF_SETTINGS = HANDOFF_SDC_DIR=flow/grade/sdc HANDOFF_CORE_CLK_PERIOD=7.407 HANDOFF_SPARE_CELLS=1
grade-handoff: $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.def $(GRADE_SDC) $(wildcard flow/scripts/handoff_*.tcl) \
  flow/scripts/outline.tcl scripts/handoff.sh $(wildcard scripts/handoff_*.py)
	LAYOUT_RUN="$(LAYOUT_RUN)" HANDOFF_SHIFT_IR=$(GRADE_CHECKS)/ir $(GRADE_HANDOFF_SETTINGS) \
	  sh scripts/handoff.sh $(GRADE_RESULTS) $(GRADE_HANDOFF) $(BUILD)/signoff/grade
	LAYOUT_RUN="$(LAYOUT_RUN)" $(GRADE_HANDOFF_SETTINGS) sh scripts/test_handoff_checks.sh $(GRADE_HANDOFF) $(GRADE_HANDOFF)/tests \
	  $(GRADE_RESULTS) $(BUILD)/signoff/grade $(GRADE_CHECKS)/ir

handoff:
	$(MAKE) --no-print-directory handoff-1.0
	$(MAKE) --no-print-directory grade-handoff

# PROJECT CHECKS
# What sign-off does not measure, on the final layout, and each check's own test on its bad input.
CHECKS := $(BUILD)/checks
# The layout that the checks read; the grade's checks name their own
CHECK_RESULTS = $(RESULTS)
LAYOUT_LEFS = --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

check-reset:
	$(RESET_CHECK)

test-checks:
	sh scripts/test_checks.sh
	$(RESET_CHECK) --top reset_x_bad tests/cases/reset_x_bad.sv > $(CHECKS)/reset_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "MISSED the reset check passed its bad input"; exit 1; fi

check-scan: $(CHECK_RESULTS)/6_final.v
	$(SCAN_SIM) flush $< $(CHECK_RESULTS)/scan_chains.txt $(CHECKS)/scan
	$(SCAN_SIM) edges $< $(CHECK_RESULTS)/scan_chains.txt $(CHECKS)/edges

# The shift constraints and flow settings of the layout that the checks read
CHECK_SHIFT_SDC = flow/sdc/shift.sdc
CHECK_CONFIG = flow/config.mk

check-skew: $(CHECK_RESULTS)/6_final.def
	sh scripts/shift_skew.sh $< $(CHECK_RESULTS)/scan_chains.txt $(CHECKS)/skew $(CHECK_SHIFT_SDC)

check-hold: $(CHECK_RESULTS)/6_final.def
	python3 scripts/hold_buffer_area.py --def $< $(LAYOUT_LEFS) --report $(CHECKS)/hold_buffers.txt

check-ir: $(CHECK_RESULTS)/6_final.def $(CHECK_RESULTS)/6_final.v
	ACTIVITY=1 $(SCAN_SIM) flush $(CHECK_RESULTS)/6_final.v $(CHECK_RESULTS)/scan_chains.txt $(CHECKS)/ir
	sh scripts/shift_ir.sh $< $(CHECKS)/ir/shift.saif $(CHECKS)/ir $(CHECK_SHIFT_SDC)

check-pins: $(CHECK_RESULTS)/6_final.def
	python3 scripts/pin_order.py --def $< --outline flow/scripts/outline.tcl --output $(CHECKS)/pin_order.txt

check-floorplan-final: $(CHECK_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $< --config $(CHECK_CONFIG) --chains $(CHECK_RESULTS)/scan_chains.txt $(LAYOUT_LEFS)

OWN_CHECKS = check-reset check-scan check-skew check-hold check-ir check-pins
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# Lanes run side by side, each a list of steps in turn. Every step runs, and the summary line counts
# those that failed. The bench, coverage and mutants of release 1.0, and the same of the grade's
# patched copy, run as three sign-off runs side by side, each in its own folder. Each of those
# checks builds the bench in Verilator, and each build is one C++ compile of several minutes on one
# core: the bench's main process, its tasks inlined, is one function of 45 MB (more in the patched
# copy). In one sign-off run the mutants' build waited for the cores that the other two builds
# held. Then come the checks and flow of release 1.0 up to placement, and the same of the grade.
CI_LANE_1 = bench-mutants
CI_LANE_2 = grade-bench-mutants
CI_LANE_3 = bench-coverage
CI_LANE_4 = grade-bench-coverage
CI_LANE_5 = bench-runs
CI_LANE_6 = grade-bench-runs
CI_LANE_7 = check-reset test-checks place check-placed equiv early check-floorplan
CI_LANE_8 = grade-place grade-check-placed grade-equiv grade-equiv-bad grade-early grade-check-floorplan
CI_LANES = 1 2 3 4 5 6 7 8
# The patched copy, which four lanes read, is made before they start, and they don't remake it.
CI_LANE_0 = grade-src
CI_KEEP = -o $(GRADE_DESIGN)
CI_STEPS = $(foreach lane,0 $(CI_LANES),$(CI_LANE_$(lane)))

# Cores of the sign-off runs (-j): bench and grade-bench are one run each at SIGNOFF_CORES. A run's
# Verilator build holds min(4, -j) of its cores while the compile uses about one, and a wide job
# starts once one core is free, so in one run at -j 6 two builds held 8 and the mutants' steps
# waited. In CI the mutants' draws at the end run -j at a time.
SIGNOFF_CORES ?= 6
CI_CORES_runs ?= 2
CI_CORES_coverage ?= 2
CI_CORES_mutants ?= 6

# Mutants run from the first testbench that passed on the RTL
bench:
	signoff run signoff/kiowa_dbf.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

grade-bench: $(GRADE_DESIGN)
	signoff run signoff/kiowa_dbf_135.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/grade_bench

# The same checks as bench and grade-bench, as three runs: lock, design and bench; coverage; mutants
CI_ONLY_runs = lock,design,bench
CI_ONLY_coverage = coverage
CI_ONLY_mutants = mutants
CI_BENCH_PARTS = $(foreach part,runs coverage mutants,bench-$(part) grade-bench-$(part))
.PHONY: $(CI_BENCH_PARTS)

$(filter bench-%,$(CI_BENCH_PARTS)): bench-%:
	signoff run signoff/kiowa_dbf.toml -j $(CI_CORES_$*) --only $(CI_ONLY_$*) --out $(BUILD)/signoff/bench-$*

$(filter grade-bench-%,$(CI_BENCH_PARTS)): grade-bench-%: $(GRADE_DESIGN)
	signoff run signoff/kiowa_dbf_135.toml -j $(CI_CORES_$*) --only $(CI_ONLY_$*) --out $(BUILD)/signoff/grade-bench-$*

# Each step's wall time and the load average at its end follow its verdict
ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CI_KEEP) $$step; then echo "== $$step passed"; else echo "== $$step failed"; fi; \
	  echo "-- $$step: $$(( $$(date +%s) - start )) s, load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	done

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-lane-0 CI_KEEP= > $(BUILD)/ci/lane0.log 2>&1; \
	for lane in $(CI_LANES); do \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory ci-lane-$$lane; \
	    echo "-- lane $$lane: $$(( $$(date +%s) - start )) s" ) > $(BUILD)/ci/lane$$lane.log 2>&1 & \
	done; \
	wait
	@for lane in 0 $(CI_LANES); do cat $(BUILD)/ci/lane$$lane.log; done
	@passed=$$(cat $(BUILD)/ci/lane*.log | grep -c '^== .* passed$$'); \
	failed=$$(cat $(BUILD)/ci/lane*.log | grep -c '^== .* failed$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS) $(BUILD)/checks $(BUILD)/equiv $(BUILD)/signoff

FORCE:
