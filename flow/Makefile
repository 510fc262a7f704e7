# Implementation flow for pna_tile and pna_top, run as `make -C flow <target>`

ROOT := $(abspath ..)
FLOW_DIR := $(ROOT)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
THREADS := 6
TIMEOUT ?= 3600

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export FLOW_DIR PLATFORM_DIR SRAM_VIEWS SLOW_STDCELL_LIB

.SUFFIXES:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all tile top handoff ci-tile check-tile check-top check-plan-fault views-tile clean-tile clean-top FORCE

all: tile top

# Levels and stage order
TILE := $(ROOT)/build/pna_tile
TOP := $(ROOT)/build/pna_top
STAGES := 1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_floorplan.odb 3_1_global.odb 3_2_stitch.odb 3_place.odb 4_cts.odb

tile: $(TILE)/6_final.gds check-tile views-tile
top: $(TOP)/6_final.gds check-top

# Continuous integration: the tile to global placement, then the plan check
ci-tile: $(TILE)/3_1_global.odb
	$(MAKE) check-tile CHECK_STAGE=3_1_global

# RTL sources from the design files; the top reads the tile as a black box
json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/$(1).json)
TILE_RTL ?= $(call json_files,pna_tile)
TOP_RTL ?= $(call json_files,pna_top)

# Content stamps: a stage reruns only when the checksum of its inputs changes
define stamp
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS = flow/synth.tcl
COMMON_INPUTS = flow/load.tcl flow/settings/$(1).tcl constraints/$(1)/func.sdc constraints/$(1)/environment.sdc $(LEVEL_INPUTS_$(1))
# Scripts that only one level's settings name
LEVEL_INPUTS_pna_top := flow/octave_fences.tcl flow/channel_fences.tcl flow/clock_trunk.tcl

$(TILE)/stamps/1_synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(TILE_RTL))
$(TOP)/stamps/1_synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(TOP_RTL))

$(TILE)/stamps/2_1_floorplan.sum: $(TILE)/1_synth.v FORCE
	$(call stamp,flow/floorplan_tile.tcl $(call COMMON_INPUTS,pna_tile) build/pna_tile/1_synth.v)
$(TOP)/stamps/2_1_floorplan.sum: $(TOP)/1_synth.v $(TILE)/views/pna_tile.lef FORCE
	$(call stamp,flow/floorplan_top.tcl $(call COMMON_INPUTS,pna_top) build/pna_top/1_synth.v build/pna_tile/views/pna_tile.lef build/pna_tile/views/pna_tile_slow.lib)

define later_stamp
$(1)/stamps/$(2).sum: $(1)/$(5) FORCE
	$$(call stamp,flow/$(3).tcl $$(call COMMON_INPUTS,$(4)) build/$(4)/$(5))
endef
$(foreach level,pna_tile pna_top,\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),2_2_scan,scan_replace,$(level),2_1_floorplan.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),2_floorplan,power_grid,$(level),2_2_scan.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),3_1_global,place_global,$(level),2_floorplan.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),3_2_stitch,scan_stitch,$(level),3_1_global.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),3_place,place_detail,$(level),3_2_stitch.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),4_cts,cts,$(level),3_place.odb))\
  $(eval $(call later_stamp,$(ROOT)/build/$(level),5_route,route,$(level),4_cts.odb)))
$(eval $(call later_stamp,$(TILE),6_final,final,pna_tile,5_2_eco.odb))
$(eval $(call later_stamp,$(TOP),6_final,final,pna_top,5_3_eco.odb))
$(eval $(call later_stamp,$(TILE),5_2_eco,eco,pna_tile,5_route.odb))
$(eval $(call later_stamp,$(TOP),5_1_eco,eco,pna_top,5_route.odb))
$(eval $(call later_stamp,$(TOP),5_1_extract,extract,pna_top,5_1_eco.odb))
$(eval $(call later_stamp,$(TOP),5_2_eco,eco,pna_top,5_1_eco.spef))
$(eval $(call later_stamp,$(TOP),5_2_extract,extract,pna_top,5_2_eco.odb))
$(eval $(call later_stamp,$(TOP),5_3_eco,eco,pna_top,5_2_eco.spef))

# Tool invocations
run_yosys = cd $(ROOT) && mkdir -p $(1)/logs $(1)/reports && \
  DESIGN=$(2) BUILD_DIR=$(1) RTL_FILES="$(3)" BLACKBOX_MODULES="$(4)" SLOW_MACRO_LIBS="$(5)" ABC_PERIOD_PS=7352 \
  timeout $(TIMEOUT) $(YOSYS) -q -l $(1)/logs/1_synth.log -c flow/synth.tcl
run_openroad = cd $(ROOT) && mkdir -p $(1)/logs $(1)/reports && \
  DESIGN=$(2) BUILD_DIR=$(1) $(4) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  -log $(1)/logs/$(3).log flow/$(3).tcl

SRAM_1P_LIB := $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SRAM_2P_LIB := $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth.sum
	$(call run_yosys,$(TILE),pna_tile,$(TILE_RTL),,$(SRAM_1P_LIB))
# read_slang gives the black-box tile instances a parameter from a generate
# index, which OpenSTA's Verilog reader can't take; the tile has no parameters
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.sum
	$(call run_yosys,$(TOP),pna_top,$(TOP_RTL),pna_tile,$(SRAM_1P_LIB) $(SRAM_2P_LIB))
	perl -0pi -e 's/(\n\s*pna_tile) #\(\n(?:\s*\.\w+\([^)]*\),?\n)*\s*\)/$$1/g' $@
	! grep -q "pna_tile #(" $@

# Floorplan, scan replacement and power grid
$(TILE)/2_1_floorplan.odb: $(TILE)/stamps/2_1_floorplan.sum $(TILE)/1_synth.v
	$(call run_openroad,$(TILE),pna_tile,floorplan_tile)
$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/2_1_floorplan.sum $(TOP)/1_synth.v
	$(call run_openroad,$(TOP),pna_top,floorplan_top)

$(ROOT)/build/%/2_2_scan.odb: $(ROOT)/build/%/stamps/2_2_scan.sum $(ROOT)/build/%/2_1_floorplan.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,scan_replace)
$(ROOT)/build/%/2_floorplan.odb: $(ROOT)/build/%/stamps/2_floorplan.sum $(ROOT)/build/%/2_2_scan.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,power_grid)

# Placement and scan stitching
$(ROOT)/build/%/3_1_global.odb: $(ROOT)/build/%/stamps/3_1_global.sum $(ROOT)/build/%/2_floorplan.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,place_global)
$(ROOT)/build/%/3_2_stitch.odb: $(ROOT)/build/%/stamps/3_2_stitch.sum $(ROOT)/build/%/3_1_global.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,scan_stitch)
$(ROOT)/build/%/3_place.odb: $(ROOT)/build/%/stamps/3_place.sum $(ROOT)/build/%/3_2_stitch.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,place_detail)

# Clock trees and repair at the slow and fast corners
$(ROOT)/build/%/4_cts.odb: $(ROOT)/build/%/stamps/4_cts.sum $(ROOT)/build/%/3_place.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,cts,CORNERS="slow fast")

# Routing, then the final database with its extraction; detailed routing of a level takes hours
$(ROOT)/build/%/5_route.odb: TIMEOUT = 14400
$(ROOT)/build/%/5_route.odb: $(ROOT)/build/%/stamps/5_route.sum $(ROOT)/build/%/4_cts.odb
	$(call run_openroad,$(ROOT)/build/$*,$*,route,CORNERS="slow fast")
$(TILE)/5_2_eco.odb: TIMEOUT = 14400
$(TILE)/5_2_eco.odb: $(TILE)/stamps/5_2_eco.sum $(TILE)/5_route.odb
	$(call run_openroad,$(TILE),pna_tile,eco,CORNERS="slow fast")
# The top's ECO runs three times: on the route stage's extraction, then on
# its own first round's (run T15 left four setup endpoints, SRAM input slews
# and shift-mode port hold to a second round), then for hold alone on the
# second round's (run T23 left one scan path 0.001 ns short of hold)
$(TOP)/5_1_eco.odb $(TOP)/5_2_eco.odb $(TOP)/5_3_eco.odb: TIMEOUT = 14400
$(TOP)/5_1_eco.odb: $(TOP)/stamps/5_1_eco.sum $(TOP)/5_route.odb
	$(call run_openroad,$(TOP),pna_top,eco,CORNERS="slow fast" ECO_IN=5_route ECO_OUT=5_1_eco)
$(TOP)/5_1_eco.spef: $(TOP)/stamps/5_1_extract.sum $(TOP)/5_1_eco.odb
	$(call run_openroad,$(TOP),pna_top,extract,EXTRACT_DB=5_1_eco)
$(TOP)/5_2_eco.odb: $(TOP)/stamps/5_2_eco.sum $(TOP)/5_1_eco.spef
	$(call run_openroad,$(TOP),pna_top,eco,CORNERS="slow fast" ECO_IN=5_1_eco ECO_OUT=5_2_eco)
$(TOP)/5_2_eco.spef: $(TOP)/stamps/5_2_extract.sum $(TOP)/5_2_eco.odb
	$(call run_openroad,$(TOP),pna_top,extract,EXTRACT_DB=5_2_eco)
$(TOP)/5_3_eco.odb: $(TOP)/stamps/5_3_eco.sum $(TOP)/5_2_eco.spef
	$(call run_openroad,$(TOP),pna_top,eco,CORNERS="slow fast" ECO_IN=5_2_eco ECO_OUT=5_3_eco)
$(TILE)/6_final.odb: $(TILE)/stamps/6_final.sum $(TILE)/5_2_eco.odb
	$(call run_openroad,$(TILE),pna_tile,final)
$(TOP)/6_final.odb: $(TOP)/stamps/6_final.sum $(TOP)/5_3_eco.odb
	$(call run_openroad,$(TOP),pna_top,final,FINAL_IN=5_3_eco)

# Stream-out: cells and macros merged into the routed DEF
GDS_STDCELL := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
TILE_GDS_INPUTS := $(GDS_STDCELL) $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TOP_GDS_INPUTS := $(TILE_GDS_INPUTS) $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(TILE)/6_final.gds
TILE_GDS_LEFS := $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TILE)/views/pna_tile.lef
# The SRAMs' GDS holds empty placeholder cells of the bit-cell kit
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
define stream_out
	cd $(1) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(3) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(1) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' timeout $(TIMEOUT) klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1
endef
$(TILE)/6_final.gds: $(TILE)/6_final.odb
	$(call stream_out,$(TILE),pna_tile,$(TILE_GDS_LEFS),$(TILE_GDS_INPUTS))
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds
	$(call stream_out,$(TOP),pna_top,$(TOP_GDS_LEFS),$(TOP_GDS_INPUTS))

# Abstract views of the placed tile for the top
views-tile: $(TILE)/views/pna_tile.lef
$(TILE)/views/pna_tile.lef: $(TILE)/6_final.odb $(FLOW_DIR)/abstract.tcl
	for corner in slow typ fast; do \
	  $(call run_openroad,$(TILE),pna_tile,abstract,CORNER=$$corner) || exit 1; \
	done

# Hand-off views of both levels, in build/handoff. Each corner is written in an
# OpenROAD session of its own, because with several corners loaded the fast
# timing view would get the slow corner's clock-to-output. The tile keeps the
# timing views and abstract that the top was built with, but its Liberty gets
# the tile's own OCV in its checks, as tables over the slews at its pins, and
# the top's session reads that Liberty for its own view. The top's view is
# measured with sign-off's driver on its inputs, less the driver's delay that
# a chip-level timer adds again (handoff_drive.tcl). Both abstracts then get
# their supply pins opened and antenna figures, and the top's view is timed
# at chip level against its port budgets and compared with flat timing,
# which may show at most 0.03 ns less slack than the view (handoff_flat.py).
# HANDOFF_TOP names the top's database folder, from the repository's root
# unless absolute, for example build/pna_top_eco for an ECO of the routed top.
HANDOFF := $(ROOT)/build/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_DIR := $(if $(filter /%,$(HANDOFF_TOP)),$(HANDOFF_TOP),$(ROOT)/$(HANDOFF_TOP))
HANDOFF_CORNERS := slow typ fast
HANDOFF_SETTINGS := $(HANDOFF_TOP_DIR)/handoff_settings.tcl
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
HANDOFF_TILE_CELLS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TILE_GDS_LEFS)
HANDOFF_TOP_CELLS := $(HANDOFF_TILE_CELLS) $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(HANDOFF)/pna_tile/pna_tile.lef
STA ?= sta
run_handoff = cd $(ROOT) && DESIGN=$(1) BUILD_DIR=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) $(5) \
  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  -log $(2)/logs/$(4)_$(3).log flow/$(4).tcl
# The SDC of each level, mode and corner: the committed constraints read as
# sign-off reads them, one mode and corner a session, and written with the
# environment in the file and each at_mean_arrival replaced by the register
# that it named at that corner, since sign-off's sdc.tcl is not part of the
# hand-off (handoff_sdc.tcl). Each file is then read in a fresh sta session
# from the hand-off alone and must give every port budget of the flow's own
# reading (handoff_sdc.py).
HANDOFF_SDC_WORK := $(ROOT)/build/handoff_sdc
run_handoff_sdc = cd $(ROOT) && DESIGN=$(1) BUILD_DIR=$(2) CORNER=$(3) MODE=$(4) HANDOFF_DIR=$(HANDOFF)/$(1) \
  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  -log $(2)/logs/handoff_sdc_$(4)_$(3).log flow/handoff_sdc.tcl
handoff: $(TILE)/6_final.gds $(TILE)/views/pna_tile.lef $(HANDOFF_TOP_DIR)/6_final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/pna_tile $(HANDOFF)/pna_top $(TILE)/logs $(HANDOFF_TOP_DIR)/logs
	printf 'source $(FLOW_DIR)/settings/pna_top.tcl\nset settings(block_libs) $(HANDOFF)/pna_tile/pna_tile_@CORNER@.lib\n' > $(HANDOFF_SETTINGS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call run_handoff,pna_tile,$(TILE),$$corner,handoff) && \
	  $(call run_handoff,pna_top,$(HANDOFF_TOP_DIR),$$corner,handoff,SETTINGS=$(HANDOFF_SETTINGS)) && \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/pna_top SDC_FUNC=$(ROOT)/constraints/pna_top/func.sdc \
	    timeout $(TIMEOUT) $(STA) -no_splash -exit $(FLOW_DIR)/handoff_drive.tcl > $(HANDOFF_TOP_DIR)/logs/handoff_drive_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(FLOW_DIR)/handoff_lef.py write --tech $(HANDOFF_TECH_LEF) --cells $(HANDOFF_TILE_CELLS) \
	  --pins $(TILE)/handoff_port_pins.txt $(TILE)/views/pna_tile.lef $(HANDOFF)/pna_tile/pna_tile.lef
	$(PYTHON) $(FLOW_DIR)/handoff_lef.py write --tech $(HANDOFF_TECH_LEF) --cells $(HANDOFF_TOP_CELLS) \
	  --pins $(HANDOFF_TOP_DIR)/handoff_port_pins.txt $(HANDOFF_TOP_DIR)/handoff_abstract.lef $(HANDOFF)/pna_top/pna_top.lef
	$(PYTHON) $(FLOW_DIR)/handoff_lef.py check --tech $(HANDOFF_TECH_LEF) --reference $(TILE)/views/pna_tile.lef $(HANDOFF)/pna_tile/pna_tile.lef
	$(PYTHON) $(FLOW_DIR)/handoff_lef.py check --tech $(HANDOFF_TECH_LEF) --reference $(HANDOFF_TOP_DIR)/handoff_abstract.lef $(HANDOFF)/pna_top/pna_top.lef
	cp $(TILE)/6_final.gds $(HANDOFF)/pna_tile/pna_tile.gds
	cp $(HANDOFF_TOP_DIR)/6_final.gds $(HANDOFF)/pna_top/pna_top.gds
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    $(call run_handoff_sdc,pna_tile,$(TILE),$$corner,$${mode}) && \
	    $(call run_handoff_sdc,pna_top,$(HANDOFF_TOP_DIR),$$corner,$${mode}) || exit 1; \
	  done; \
	done
	$(PYTHON) $(FLOW_DIR)/handoff_sdc.py --work $(HANDOFF_SDC_WORK) $(HANDOFF) $(TILE) $(HANDOFF_TOP_DIR) \
	  > $(HANDOFF_TOP_DIR)/logs/handoff_sdc.log 2>&1 || { tail -n 3 $(HANDOFF_TOP_DIR)/logs/handoff_sdc.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/pna_top SDC_FUNC=$(ROOT)/constraints/pna_top/func.sdc \
	    timeout $(TIMEOUT) $(STA) -no_splash -exit $(FLOW_DIR)/handoff_ports.tcl > $(HANDOFF_TOP_DIR)/logs/handoff_ports_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) $(FLOW_DIR)/handoff_flat.py $(TILE) $(HANDOFF_TOP_DIR) $(HANDOFF)/pna_top > $(HANDOFF_TOP_DIR)/logs/handoff_flat.log 2>&1 || { tail -n 3 $(HANDOFF_TOP_DIR)/logs/handoff_flat.log; exit 1; }
	cd $(ROOT) && { \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if test -z "$$(git status --porcelain)"; then echo "tree clean"; else echo "tree modified:"; git status --porcelain; fi; \
	  echo "top database $(patsubst $(ROOT)/%,%,$(HANDOFF_TOP_DIR))"; \
	  echo; \
	  cd $(HANDOFF) && find pna_tile pna_top -type f | sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST

# Layout pictures of the placed and routed levels, committed under runs/
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_GDS_LEFS)
define picture
	cd $(ROOT) && PICTURE_ODB=$(1) PICTURE_DEF=$(1).picture.def timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > /dev/null
	cd $(ROOT) && PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(1).picture.def PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
	  timeout $(TIMEOUT) klayout -zz -r flow/picture.py
	rm -f $(1).picture.def
endef
.PHONY: pictures picture-tile-placed picture-tile-routed picture-top-placed picture-top-routed picture-top-plan
pictures: picture-tile-placed picture-tile-routed picture-top-placed picture-top-routed picture-top-plan
picture-tile-placed:
	$(call picture,$(TILE)/3_place.odb,runs/pna_tile_placed.png,1000)
picture-tile-routed:
	$(call picture,$(TILE)/6_final.odb,runs/pna_tile_routed.png,1000)
picture-top-placed:
	$(call picture,$(TOP)/3_place.odb,runs/pna_top_placed.png,800)
picture-top-routed:
	$(call picture,$(TOP)/6_final.odb,runs/pna_top_routed.png,800)
# The routed top's floorplan: tile outlines, SRAMs, the spine's cells and the
# ports by side, small enough for the README
picture-top-plan:
	cd $(ROOT) && PICTURE_ODB=$(TOP)/6_final.odb PICTURE_TSV=$(TOP)/plan_picture.tsv \
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit flow/plan_picture.tcl > /dev/null
	cd $(ROOT) && PICTURE_TSV=$(TOP)/plan_picture.tsv PICTURE_PNG=runs/pna_top_plan.png PICTURE_WIDTH=520 \
	  timeout $(TIMEOUT) klayout -zz -r flow/plan_picture.py

# Floorplan and scan plan check
CHECK_STAGE ?= 3_place
check-tile: $(TILE)/$(CHECK_STAGE).odb
	$(call run_openroad,$(TILE),pna_tile,check_plan,CHECK_ODB=$(TILE)/$(CHECK_STAGE).odb CHECK_STAGE=$(CHECK_STAGE))
check-top: $(TOP)/$(CHECK_STAGE).odb
	$(call run_openroad,$(TOP),pna_top,check_plan,CHECK_ODB=$(TOP)/$(CHECK_STAGE).odb CHECK_STAGE=$(CHECK_STAGE))

# The check must reject a plan with the SRAM turned R90, and say why
check-plan-fault: $(TILE)/3_1_global.odb
	mkdir -p $(TILE)/fault
	sed 's/^set settings(sram_orientation) .*/set settings(sram_orientation) R90/' settings/pna_tile.tcl > $(TILE)/fault/pna_tile.tcl
	if cd $(ROOT) && DESIGN=pna_tile BUILD_DIR=$(TILE) SETTINGS=$(TILE)/fault/pna_tile.tcl \
	  CHECK_ODB=$(TILE)/3_1_global.odb CHECK_STAGE=3_1_global \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(TILE)/fault/check_plan.log flow/check_plan.tcl; then \
	  echo "check_plan accepted a macro turned R90"; exit 1; \
	fi
	grep -q "VIOLATION: settings(sram_orientation) asks for R90" $(TILE)/fault/check_plan.log
	grep -q "^check_plan: 1 violations" $(TILE)/fault/check_plan.log
	@echo "check_plan rejected the SRAM turned R90, as it must"

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)
