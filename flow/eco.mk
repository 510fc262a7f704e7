# Release 1.2: STATUS bit 20 and ID 0x504E_4102 as a functional ECO on release
# 1.1's routed top, run as `make -C flow -f eco.mk eco-status`. Release 1.1's
# rules and scripts are read unchanged from the flow's Makefile.

include Makefile

ECO := $(ROOT)/build/pna_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(call json_files,pna_top))

.PHONY: eco-src eco-status

eco-src: $(ECO_SRC)/patched
eco-status: $(ECO)/6_final.gds

# Patched copy of the RTL, model, testbench and cases, whose cases the
# patched model generates again
$(ECO)/stamps/src.sum: FORCE
	$(call stamp,eco/*.patch rtl/* model/* tb/* tests/cases/*)
$(ECO_SRC)/patched: $(ECO)/stamps/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py
	touch $@

# Synthesis of the patched RTL with the release's script and settings
$(ECO)/stamps/1_synth.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,$(SYNTH_INPUTS) $(patsubst $(ROOT)/%,%,$(ECO_RTL)))
$(ECO)/1_synth.v: $(ECO)/stamps/1_synth.sum
	$(call run_yosys,$(ECO),pna_top,$(ECO_RTL),pna_tile,$(SRAM_1P_LIB) $(SRAM_2P_LIB))
	perl -0pi -e 's/(\n\s*pna_tile) #\(\n(?:\s*\.\w+\([^)]*\),?\n)*\s*\)/$$1/g' $@
	! grep -q "pna_tile #(" $@

# The patch: both netlists as Yosys JSON, compared by value
ECO_LIBS := $(SLOW_STDCELL_LIB) $(SRAM_1P_LIB) $(SRAM_2P_LIB) $(TILE)/views/pna_tile_slow.lib
eco_json = cd $(ROOT) && timeout $(TIMEOUT) $(YOSYS) -q -l $(ECO)/logs/$(notdir $(2)).log \
  -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top pna_top; $(3) write_json $(2)"
$(ECO)/stamps/2_patch.sum: $(ECO)/1_synth.v $(TOP)/6_final.gds FORCE
	$(call stamp,flow/eco_patch.py flow/settings/pna_top.tcl flow/settings/pna_top_eco.tcl build/pna_top/6_final.v build/pna_top/6_final.def build/pna_top/reports/scan_chains.txt build/pna_top_eco/1_synth.v build/pna_tile/views/pna_tile_slow.lib)
$(ECO)/2_patch.tsv: $(ECO)/stamps/2_patch.sum
	$(call eco_json,$(TOP)/6_final.v,$(ECO)/routed.json,)
	$(call eco_json,$(ECO)/1_synth.v,$(ECO)/new.json,flatten -noscopeinfo -separator /;)
	cd $(ROOT) && timeout $(TIMEOUT) $(PYTHON) flow/eco_patch.py $(ECO)/routed.json $(TOP)/6_final.def $(ECO)/new.json \
	  --liberty $(SLOW_STDCELL_LIB) --settings flow/settings/pna_top.tcl --settings flow/settings/pna_top_eco.tcl \
	  --scan-report $(TOP)/reports/scan_chains.txt --new-scan-report $(ECO)/reports/scan_chains.txt \
	  --patch $@.new --report $(ECO)/reports/eco_patch.txt > $(ECO)/logs/2_patch.log 2>&1 || { tail -n 3 $(ECO)/logs/2_patch.log; exit 1; }
	mv $@.new $@

# The ECO on the routed release database, then the final database, extraction and GDS
$(ECO)/stamps/5_route.sum: $(ECO)/2_patch.tsv FORCE
	$(call stamp,flow/eco_status.tcl flow/settings/pna_top_eco.tcl $(call COMMON_INPUTS,pna_top) build/pna_top/6_final.odb build/pna_top_eco/2_patch.tsv)
$(ECO)/5_route.odb: TIMEOUT = 14400
$(ECO)/5_route.odb: $(ECO)/stamps/5_route.sum
	$(call run_openroad,$(ECO),pna_top,eco_status,CORNERS="slow fast" SETTINGS=$(FLOW_DIR)/settings/pna_top_eco.tcl ECO_START=$(TOP)/6_final.odb ECO_PATCH=$(ECO)/2_patch.tsv)
$(ECO)/stamps/6_final.sum: $(ECO)/5_route.odb FORCE
	$(call stamp,flow/final.tcl $(call COMMON_INPUTS,pna_top) build/pna_top_eco/5_route.odb)
$(ECO)/6_final.odb: $(ECO)/stamps/6_final.sum
	$(call run_openroad,$(ECO),pna_top,final,FINAL_IN=5_route)
$(ECO)/6_final.gds: $(ECO)/6_final.odb $(TILE)/6_final.gds
	$(call stream_out,$(ECO),pna_top,$(TOP_GDS_LEFS),$(TOP_GDS_INPUTS))

# The ECO's region of the routed top, its new cells in red and the removed gates in blue
.PHONY: picture-eco
picture-eco: $(ECO)/6_final.odb
	rm -f $(ECO)/eco_picture.tsv
	cd $(ROOT) && PICTURE_ODB=$(ECO)/6_final.odb PICTURE_TSV=$(ECO)/eco_picture.tsv PICTURE_REGISTER=u_regs/cut_sticky_reg \
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl > /dev/null
	cd $(ROOT) && PICTURE_ODB=$(TOP)/6_final.odb PICTURE_TSV=$(ECO)/eco_picture.tsv PICTURE_REMOVED=$(ECO)/2_patch.tsv \
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit flow/eco_picture.tcl > /dev/null
	cd $(ROOT) && PICTURE_TSV=$(ECO)/eco_picture.tsv PICTURE_PNG=runs/pna_top_eco_region.png PICTURE_WIDTH=800 \
	  timeout $(TIMEOUT) klayout -zz -r flow/eco_picture.py
