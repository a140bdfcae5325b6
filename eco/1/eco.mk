# ECO 1: STATUS[6] error summary and ID revision 0x02, made on the released top's
# routed database. The released sources stay as they are. The patches in eco/1
# apply to a copy in build/eco1/src, which the ECO's synthesis and benches read.
# Its stages rerun on their inputs' content, as the release's do, so that a change
# of the bench alone reroutes nothing.
ECO1 := $(CURDIR)/build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_STAGES := $(ECO1)/stages
ECO1_PATCHES := $(sort $(wildcard eco/1/*.patch))
ECO1_SOURCES := $(sort $(shell find rtl tb model tests designs -type f 2>/dev/null))

# the patched copy, with the bench's cases from the patched generator
ECO1_SRC_DIGEST := $(call digest,$(ECO1_SOURCES) $(ECO1_PATCHES))
$(eval $(call stage_rule,$(ECO1_STAGES)/src,$(ECO1_SRC_DIGEST),,\
  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb model tests designs $(ECO1_SRC)/ && \
  for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$$$patch || exit 1; done && \
  cd $(ECO1_SRC) && python3 model/make_cases.py > /dev/null))

# synthesis of the patched top with the release's settings and the routed slice's views
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.v)) \
  $(ECO1_SRC)/rtl/lib/dmm_sram_256x256.v $(ECO1_SRC)/rtl/lib/dmm_reset_sync.v $(ECO1_SRC)/rtl/lib/dmm_clock_gate.v
ECO1_NETLIST := $(ECO1_SYNTH)/results/asap7/kiamara_dmm/base/1_2_yosys.v
ECO1_SYNTH_DIGEST := $(call digest,rtl/top/*.v rtl/lib/*.v eco/1/rtl.patch $(TOP_CONFIG) \
  flow/kiamara_dmm/synth_canonicalize.tcl flow/kiamara_dmm/keep_flops.v flow/kiamara_dmm/kiamara_dmm.sdc \
  constraints/kiamara_dmm.func.sdc $(call top_views,$(SLICE_FINAL_VIEWS))) $(TOP_SETTINGS)
$(eval $(call stage_rule,$(ECO1_STAGES)/synth,$(ECO1_SYNTH_DIGEST),| $(ECO1_STAGES)/src.done,\
  rm -rf $(ECO1_SYNTH) && $(MAKE) -f $(CURDIR)/Makefile eco1-synth-run))

.PHONY: eco1-synth-run
eco1-synth-run: TOP_WORK = $(ECO1_SYNTH)
eco1-synth-run: TOP_RTL = $(ECO1_RTL)
eco1-synth-run:
	$(TOP_FLOW) SLICE_VIEWS=$(CURDIR)/build/kiamara_dmm/slice_final do-yosys-canonicalize do-yosys do-1_synth

# the patch: changed endpoints and the new logic behind them
ECO1_LAYOUT := $(ECO1)/layout
ECO1_START_ODB := $(TOP_RESULTS)/6_final.odb
ECO1_START_NETLIST := $(TOP_RESULTS)/6_final.v
ECO1_SLICE_LIB := $(CURDIR)/build/kiamara_dmm/slice_final/dmm_slice_slow.lib
ECO1_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,LVT RVT SLVT,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(ECO1_SLICE_LIB)
ECO1_PATCH_DIGEST := $(call digest,eco/1/cone_patch.py eco/1/netlist_json.sh)
$(eval $(call stage_rule,$(ECO1_STAGES)/patch,$(ECO1_PATCH_DIGEST),$(ECO1_STAGES)/synth.done $(TOP_STAGES)/final.done,\
  mkdir -p $(ECO1_LAYOUT) && \
  eco/1/netlist_json.sh $(ECO1_START_NETLIST) $(ECO1_SLICE_LIB) $(ECO1_LAYOUT)/start.json && \
  eco/1/netlist_json.sh $(ECO1_NETLIST) $(ECO1_SLICE_LIB) $(ECO1_LAYOUT)/new.json && \
  python3 eco/1/cone_patch.py --start $(ECO1_LAYOUT)/start.json --new $(ECO1_LAYOUT)/new.json \
    --liberty $(ECO1_LIBERTY) --out $(ECO1_LAYOUT)/patch.tcl --report $(ECO1_LAYOUT)/patch.txt))

# the change on the routed top, on a pinned thread count
ECO1_THREADS := 8
ECO1_ROUTE_DIGEST := $(call digest,eco/1/route.sh eco/1/eco.tcl eco/1/route_held.py eco/1/splice_def.py \
  eco/1/eco_finish.tcl) $(ECO1_THREADS)
$(eval $(call stage_rule,$(ECO1_STAGES)/route,$(ECO1_ROUTE_DIGEST),$(ECO1_STAGES)/patch.done,\
  SLICE_LEF=$(SLICE_FINAL_VIEWS)/dmm_slice.lef FLOW_HOME=$(FLOW_HOME) \
  eco/1/route.sh $(ECO1_START_ODB) $(ECO1_LAYOUT)/patch.tcl $(ECO1_LAYOUT) $(ECO1_THREADS)))

# The setup misses on the new read paths are mended by threshold-voltage swaps along
# them, as the release mends its own: twins share footprint and pins, so no cell
# moves and no wire changes. The ECO's timing session, which times the database as
# sign-off does, picks them.
ECO1_RESULTS = $(TOP_WORK)/results/asap7/kiamara_dmm/eco1
ECO1_SWAP_DIGEST := $(call digest,eco/1/swap_list.py eco/1/swap.tcl eco/1/core_area.tcl eco/1/timing.tcl eco/1/timing_session.tcl eco/1/names.tcl)
$(eval $(call stage_rule,$(ECO1_STAGES)/swap,$(ECO1_SWAP_DIGEST),$(ECO1_STAGES)/route.done,\
  mkdir -p $(ECO1_LAYOUT)/timing $(ECO1_RESULTS) && \
  ECO_ODB=$(ECO1_LAYOUT)/6_1_fill.odb ECO_OUT=$(ECO1_LAYOUT)/timing KIAMARA_ROOT=$(CURDIR) \
    openroad -exit -no_init -threads 4 eco/1/timing.tcl > $(ECO1_LAYOUT)/timing/run.log 2>&1 && \
  python3 eco/1/swap_list.py --report $(ECO1_LAYOUT)/timing/func_SS_setup.rpt --out $(ECO1_LAYOUT)/swaps.txt && \
  ECO_START=$(ECO1_START_ODB) ECO_CORE_FILE=$(ECO1_LAYOUT)/core.txt \
    openroad -exit -no_init -threads 1 eco/1/core_area.tcl > $(ECO1_LAYOUT)/core.log 2>&1 && \
  ECO_SWAP_IN=$(ECO1_LAYOUT)/6_1_fill.odb ECO_SWAP_LIST=$(ECO1_LAYOUT)/swaps.txt ECO_SWAP_OUT=$(ECO1_RESULTS)/5_route.odb \
    ECO_CORE_FILE=$(ECO1_LAYOUT)/core.txt \
    openroad -exit -no_init -threads 4 eco/1/swap.tcl > $(ECO1_LAYOUT)/swap.log 2>&1 && \
  cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc))

# finishing as the release's, which reports, fills and streams the database
$(eval $(call stage_rule,$(ECO1_STAGES)/final,$(TOP_FINAL_DIGEST),$(ECO1_STAGES)/swap.done,\
  $(TOP_FLOW_ROUTE) FLOW_VARIANT=eco1 SLICE_VIEWS=$(SLICE_FINAL_VIEWS) DMM_FINAL_LEFS=$(TOP_FINAL_LEFS) \
    do-klayout do-finish do-gds))

.PHONY: eco1-src eco1-synth eco1-patch eco1-route eco1-swap eco1
eco1-src: $(ECO1_STAGES)/src.done
eco1-synth: $(ECO1_STAGES)/synth.done
eco1-patch: $(ECO1_STAGES)/patch.done
eco1-route: $(ECO1_STAGES)/route.done
eco1-swap: $(ECO1_STAGES)/swap.done
eco1: $(ECO1_STAGES)/final.done

# sign-off of the ECO, and the project's own checks on its database
ECO1_SIGNOFF := build/signoff/kiamara_dmm-eco1
ECO1_SIGNOFF_CORES := 14
.PHONY: eco1-signoff eco1-release eco1-checks eco1-handoff
eco1-signoff:
	signoff run signoff/kiamara_dmm_eco1.toml -j $(ECO1_SIGNOFF_CORES) --record --out $(ECO1_SIGNOFF)

eco1-release:
	signoff run signoff/kiamara_dmm_eco1.toml -j $(ECO1_SIGNOFF_CORES) --release --out build/signoff/kiamara_dmm-eco1-release

ECO1_FLAT_ARGS = --top-netlist $(ECO1_SIGNOFF)/layout/final.v --top-spef $(ECO1_SIGNOFF)/parasitics/CORNER.spef
ECO1_CHECKS := eco1-flat-timing eco1-flat-clocks eco1-reset-slack eco1-slvt-share eco1-scan-shift eco1-xcheck
.PHONY: $(ECO1_CHECKS)
eco1-checks:
	status=0; for check in $(ECO1_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

eco1-flat-timing:
	scripts/flat_timing.sh $(ECO1_FLAT_ARGS) --report $(ECO1_SIGNOFF)/report.json \
	  $(if $(wildcard build/signoff/dmm_slice/report.json),--report build/signoff/dmm_slice/report.json) --out build/eco1/flat

eco1-flat-clocks:
	scripts/flat_timing.sh --clocks $(ECO1_FLAT_ARGS) --out build/eco1/flat

eco1-reset-slack:
	scripts/flat_timing.sh --resets $(ECO1_FLAT_ARGS) --out build/eco1/flat/resets

eco1-slvt-share:
	scripts/slvt_share.py --top $(ECO1_SIGNOFF)/layout/final.v --slice $(SLVT_SLICE)

eco1-scan-shift:
	scripts/scan_shift.sh top $(SCAN_SLICE_NETLIST) $(ECO1_RESULTS)/6_final.v

# the four-state reset check on the patched RTL
eco1-xcheck:
	scripts/xcheck.sh eco/1/rtl.patch

# every view of the ECO's database
eco1-handoff:
	$(MAKE) -f $(CURDIR)/Makefile handoff HANDOFF=$(CURDIR)/build/handoff_eco1 \
	  HANDOFF_TOP_RUN=$(CURDIR)/$(ECO1_SIGNOFF) HANDOFF_TOP_GDS=$(ECO1_RESULTS)/6_final.gds
