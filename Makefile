-include flow/kiamara_dmm.mk
-include flow/handoff.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
# the clock tree, routing and finishing run on eight threads
ROUTE_CORES := 8

.PHONY: FORCE
FORCE:

# A stage reruns only when the content of its inputs changes. Each keeps a digest of
# its input files, its section of the configuration and the settings on the command
# line, and the digest file is rewritten only when that differs.
digest = $(shell cat $(sort $(wildcard $(1))) /dev/null | sha256sum | cut -c1-32)
CONFIG_SECTIONS := synthesis|timing corners|floorplan|timing repair|placement|clock tree|routing|finishing
config_header = $(shell awk '/^# ($(CONFIG_SECTIONS))$$/ {exit} 1' $(1) | sha256sum | cut -c1-32)
config_section = $(shell awk '/^# ($(CONFIG_SECTIONS))$$/ {on = ($$0 == "# $(2)")} on' $(1) | sha256sum | cut -c1-32)

define stage_rule
$(1).digest: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@

$(1).done: $(1).digest $(3)
	$(4)
	@touch $$@
endef

# dmm_slice
SLICE_WORK := $(CURDIR)/build/dmm_slice
SLICE_CONFIG := $(CURDIR)/flow/dmm_slice/config.mk
# DFFHQx4 has no scan twin, and flops stay in LVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  $(if $(SLICE_RTL),VERILOG_FILES='$(abspath $(SLICE_RTL))')
SLICE_SETTINGS := $(NUM_CORES) $(SLICE_DONT_USE) $(SLICE_RTL)
SLICE_ORFS_ROUTE = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(SLICE_ORFS))

SLICE_SYNTH_DIGEST := $(call digest,$(if $(SLICE_RTL),$(SLICE_RTL),rtl/slice/*.v rtl/lib/*.v) \
  flow/dmm_slice/dmm_slice.sdc constraints/dmm_slice.func.sdc flow/common/drop_assertions.tcl) \
  $(call config_header,$(SLICE_CONFIG)) \
  $(call config_section,$(SLICE_CONFIG),synthesis) \
  $(call config_section,$(SLICE_CONFIG),timing corners) $(SLICE_SETTINGS)
SLICE_FLOORPLAN_DIGEST := $(call digest,flow/dmm_slice/pins.tcl flow/common/scan_replace.tcl) \
  $(call config_section,$(SLICE_CONFIG),floorplan) $(call config_section,$(SLICE_CONFIG),timing repair)
SLICE_MACRO_DIGEST := $(call digest,flow/dmm_slice/macros.tcl)
SLICE_PDN_DIGEST := $(call digest,flow/dmm_slice/pdn.tcl)
SLICE_PLACE_DIGEST := $(call digest,flow/common/scan_stitch.tcl) \
  $(call config_section,$(SLICE_CONFIG),placement)
SLICE_CTS_DIGEST := $(call digest,flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl) \
  $(call config_section,$(SLICE_CONFIG),clock tree) $(ROUTE_CORES)
SLICE_GRT_DIGEST := $(call config_section,$(SLICE_CONFIG),routing)
SLICE_ROUTE_DIGEST := $(SLICE_GRT_DIGEST)
SLICE_ECO_DIGEST := $(call digest,flow/dmm_slice/eco.tcl)
SLICE_FINAL_DIGEST := $(call config_section,$(SLICE_CONFIG),finishing)

$(eval $(call stage_rule,$(SLICE_WORK)/synth,$(SLICE_SYNTH_DIGEST),,\
  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage_rule,$(SLICE_WORK)/floorplan,$(SLICE_FLOORPLAN_DIGEST),$(SLICE_WORK)/synth.done,\
  $(SLICE_ORFS) do-2_1_floorplan))
$(eval $(call stage_rule,$(SLICE_WORK)/macro,$(SLICE_MACRO_DIGEST),$(SLICE_WORK)/floorplan.done,\
  $(SLICE_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell))
$(eval $(call stage_rule,$(SLICE_WORK)/pdn,$(SLICE_PDN_DIGEST),$(SLICE_WORK)/macro.done,\
  $(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage_rule,$(SLICE_WORK)/place,$(SLICE_PLACE_DIGEST),$(SLICE_WORK)/pdn.done,\
  $(SLICE_ORFS) do-place))
$(eval $(call stage_rule,$(SLICE_WORK)/cts,$(SLICE_CTS_DIGEST),$(SLICE_WORK)/place.done,\
  $(SLICE_ORFS_ROUTE) do-cts))
$(eval $(call stage_rule,$(SLICE_WORK)/grt,$(SLICE_GRT_DIGEST),$(SLICE_WORK)/cts.done,\
  $(SLICE_ORFS_ROUTE) do-5_1_grt))
$(eval $(call stage_rule,$(SLICE_WORK)/route,$(SLICE_ROUTE_DIGEST),$(SLICE_WORK)/grt.done,\
  $(SLICE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# The last electrical misses are mended on the routed database. The stage reads the
# filled database, writes 5_4_eco.odb and puts it in place of 5_route.odb, which the
# finishing stage reads.
SLICE_RESULTS_DIR := $(SLICE_WORK)/results/asap7/dmm_slice/base
$(eval $(call stage_rule,$(SLICE_WORK)/eco,$(SLICE_ECO_DIGEST),$(SLICE_WORK)/route.done,\
  $(SLICE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/dmm_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
  cp $(SLICE_RESULTS_DIR)/5_4_eco.odb $(SLICE_RESULTS_DIR)/5_route.odb))
$(eval $(call stage_rule,$(SLICE_WORK)/final,$(SLICE_FINAL_DIGEST),$(SLICE_WORK)/eco.done,\
  $(SLICE_ORFS_ROUTE) do-finish do-gds))

# kiamara_dmm, the layout's stages on the same scheme, with the routed slice's views
TOP_STAGES = $(TOP_WORK)/stages
TOP_CONFIG := flow/kiamara_dmm/config.mk
TOP_SETTINGS = $(TOP_CORES) $(TOP_BAND_HEIGHT) $(TOP_VT) $(TOP_DONT_USE)
top_views = $(addprefix $(1)/,dmm_slice.lef dmm_slice_slow.lib dmm_slice_fast.lib dmm_slice_typ.lib \
  dmm_slice_insertion_slow.txt dmm_slice_insertion_fast.txt dmm_slice_insertion_typ.txt)
TOP_FLOW_FINAL = $(TOP_FLOW) SLICE_VIEWS=$(SLICE_FINAL_VIEWS)
TOP_FLOW_TREE = $(TOP_FLOW) SLICE_VIEWS=$(TOP_TREE_VIEWS)

TOP_SYNTH_DIGEST = $(call digest,$(TOP_RTL) $(TOP_CONFIG) flow/kiamara_dmm/synth_canonicalize.tcl \
  flow/kiamara_dmm/keep_flops.v flow/kiamara_dmm/kiamara_dmm.sdc constraints/kiamara_dmm.func.sdc \
  $(call top_views,$(SLICE_FINAL_VIEWS))) $(TOP_SETTINGS)
TOP_PLACE_DIGEST = $(call digest,flow/kiamara_dmm/die.tcl flow/kiamara_dmm/pins.tcl flow/kiamara_dmm/macros.tcl \
  flow/kiamara_dmm/pdn.tcl flow/common/scan_replace.tcl flow/kiamara_dmm/scan_stitch.tcl)
TOP_CTS_DIGEST = $(call digest,flow/kiamara_dmm/clock_tree_pre.tcl flow/kiamara_dmm/clock_tree_post.tcl \
  $(call top_views,$(TOP_TREE_VIEWS))) $(DMM_CLOCK_SPLIT) $(DMM_BRANCH_TARGET)
TOP_GRT_DIGEST = $(call digest,flow/kiamara_dmm/global_route_pre.tcl flow/kiamara_dmm/clock_balance.tcl) $(TOP_ROUTE_CORES)
TOP_ECO_DIGEST = $(call digest,flow/kiamara_dmm/eco.tcl flow/kiamara_dmm/eco_apply.tcl)
TOP_FINAL_DIGEST = $(call digest,flow/kiamara_dmm/layer_rc.tcl \
  $(SLICE_WORK)/results/asap7/dmm_slice/base/6_final.gds)

$(eval $(call stage_rule,$(TOP_STAGES)/synth,$(TOP_SYNTH_DIGEST),,\
  $(TOP_FLOW_FINAL) do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage_rule,$(TOP_STAGES)/place,$(TOP_PLACE_DIGEST),$(TOP_STAGES)/synth.done,\
  $(TOP_FLOW_FINAL) do-floorplan && $(TOP_FLOW_FINAL) do-place && \
  $(MAKE) -f $(CURDIR)/Makefile top-place-reports SLICE_VIEWS=$(SLICE_FINAL_VIEWS)))
$(eval $(call stage_rule,$(TOP_STAGES)/cts,$(TOP_CTS_DIGEST),$(TOP_STAGES)/place.done,\
  $(TOP_FLOW_TREE) do-cts))
$(eval $(call stage_rule,$(TOP_STAGES)/grt,$(TOP_GRT_DIGEST),$(TOP_STAGES)/cts.done,\
  $(TOP_FLOW_ROUTE) SLICE_VIEWS=$(TOP_TREE_VIEWS) do-5_1_grt))
$(eval $(call stage_rule,$(TOP_STAGES)/route,route $(TOP_DETAIL_ROUTE_CORES),$(TOP_STAGES)/grt.done,\
  $(TOP_FLOW_DETAIL_ROUTE) SLICE_VIEWS=$(TOP_TREE_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call stage_rule,$(TOP_STAGES)/eco,$(TOP_ECO_DIGEST),$(TOP_STAGES)/route.done,\
  $(MAKE) -f $(CURDIR)/Makefile top-eco))
$(eval $(call stage_rule,$(TOP_STAGES)/final,$(TOP_FINAL_DIGEST),$(TOP_STAGES)/eco.done,\
  $(MAKE) -f $(CURDIR)/Makefile top-final))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final
.PHONY: slice-check slice-check-bad slice-timing slice-image
slice-synth: $(SLICE_WORK)/synth.done
slice-floorplan: $(SLICE_WORK)/pdn.done
slice-place: $(SLICE_WORK)/place.done
slice-cts: $(SLICE_WORK)/cts.done
slice-grt: $(SLICE_WORK)/grt.done
slice-route: $(SLICE_WORK)/route.done
slice-eco: $(SLICE_WORK)/eco.done
slice-final: $(SLICE_WORK)/final.done

slice-check: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

slice-timing:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place_timing.tcl \
	  TIMING_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=timing_3_3_place_gp
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place_timing.tcl \
	  TIMING_STAGE=3_place RUN_LOG_NAME_STEM=timing_3_place

# the check must fail on a copy of the placed slice with known faults
slice-check-bad: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/dmm_slice_bad_floorplan.tcl \
	  CHECK_ODB=$(SLICE_WORK)/bad_place.odb RUN_LOG_NAME_STEM=bad_floorplan
	! $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(SLICE_WORK)/bad_place.odb RUN_LOG_NAME_STEM=check_floorplan_bad > $(SLICE_WORK)/check_floorplan_bad.log
	@grep '^FAIL' $(SLICE_WORK)/check_floorplan_bad.log
	@test `grep -c '^FAIL' $(SLICE_WORK)/check_floorplan_bad.log` -ge 4

SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

slice-image:
	echo 'read_db $(SLICE_WORK)/results/asap7/dmm_slice/base/3_place.odb; write_def $(SLICE_WORK)/3_place.def' \
	  | openroad -no_splash -exit -threads $(NUM_CORES) > $(SLICE_WORK)/3_place_def.log
	klayout -zz -rd def=$(SLICE_WORK)/3_place.def -rd lefs="$(SLICE_LEFS)" \
	  -rd png=$(SLICE_WORK)/dmm_slice_place.png -r flow/common/layout_image.py

# checks
.PHONY: ci xcheck
ci:
	scripts/ci.sh

xcheck:
	scripts/xcheck.sh

# whole sign-off runs; the top's levels check reads the slice's report
# the slice's run goes on beside the top's layout, and the top's has the machine
SLICE_SIGNOFF_CORES := 8
SIGNOFF_CORES := 14
.PHONY: slice-signoff top-signoff
slice-signoff:
	signoff run signoff/dmm_slice.toml -j $(SLICE_SIGNOFF_CORES) --record --out build/signoff/dmm_slice

top-signoff:
	signoff run signoff/kiamara_dmm.toml -j $(SIGNOFF_CORES) --record --out build/signoff/kiamara_dmm

# every level from its RTL to GDS, then each level's whole run and the project's own
# checks; a failing step doesn't stop the ones after it. The slice's run and its scan
# shift go on beside the top's layout (its log in build/signoff_slice.log), and end
# before the top's run, whose levels check reads the slice's report.
SIGNOFF_SLICE_STEPS := slice-signoff scan-shift-slice
SIGNOFF_STEPS := top-signoff scan-shift-top xcheck flat-timing flat-clocks reset-slack slvt-share
.PHONY: signoff
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-abstract-final
	status=0; \
	( s=0; for step in $(SIGNOFF_SLICE_STEPS); do $(MAKE) $$step || s=1; done; exit $$s ) \
	  > build/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-layout || status=1; \
	wait $$slice || status=1; cat build/signoff_slice.log; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) $$step || status=1; done; exit $$status

# scan shift through every chain of the gate-level netlists
SCAN_SLICE_NETLIST ?= $(SLICE_WORK)/results/asap7/dmm_slice/base/6_final.v
SCAN_TOP_NETLIST ?= $(CURDIR)/build/kiamara_dmm/results/asap7/kiamara_dmm/base/6_final.v
.PHONY: scan-shift-slice scan-shift-top scan-shift-bad

scan-shift-slice:
	scripts/scan_shift.sh slice $(SCAN_SLICE_NETLIST)

scan-shift-top:
	scripts/scan_shift.sh top $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)

# the shift check must fail on a slice with one flop cut off scan_en
scan-shift-bad:
	@mkdir -p build/scan_shift
	! scripts/scan_shift.sh --patch tests/cases/scan_shift_stuck_enable.sed slice $(SCAN_SLICE_NETLIST) \
	  > build/scan_shift/bad.log 2>&1
	@grep -q '^patch: .* changed 1 lines' build/scan_shift/bad.log
	@grep 'FAIL (' build/scan_shift/bad.log
	@test `grep -c 'FAIL (' build/scan_shift/bad.log` -eq 1

# flat checks of the assembled design, in build/flat
# FLAT_ARGS picks other inputs, for example --from orfs or --from place
FLAT_ARGS ?=
FLAT_REPORTS = $(foreach level,dmm_slice kiamara_dmm,$(if $(wildcard build/signoff/$(level)/report.json),--report build/signoff/$(level)/report.json))
SLVT_TOP ?= build/signoff/kiamara_dmm/layout/final.v
SLVT_SLICE ?= build/signoff/dmm_slice/layout/final.v

.PHONY: flat-timing flat-clocks reset-slack slvt-share flat-checks-bad
flat-timing:
	scripts/flat_timing.sh $(FLAT_ARGS) $(FLAT_REPORTS)

flat-clocks:
	scripts/flat_timing.sh --clocks $(FLAT_ARGS)

reset-slack:
	scripts/flat_timing.sh --resets $(FLAT_ARGS) --out build/flat/resets

slvt-share:
	scripts/slvt_share.py --top $(SLVT_TOP) --slice $(SLVT_SLICE)

# maps of the top's static drop per rail, from the sign-off run's solver output
# (runs/kiamara_dmm_ir_vss.png is the worst rail's map, copied from here)
.PHONY: ir-maps
ir-maps:
	for net in VDD VSS; do scripts/ir_map.py --run build/signoff/kiamara_dmm --net $$net --dot 'u_slice[0-3]' \
	  --out build/ir/kiamara_dmm_$$net.png || exit 1; done

# each check must fail on its bad input
flat-checks-bad:
	mkdir -p build/flat
	! scripts/flat_timing.sh $(FLAT_ARGS) --modes func --corners slow \
	  --sdc func=tests/cases/flat_short_period.sdc --out build/flat/bad_period > build/flat/bad_period.log
	grep '^FAIL setup func slow' build/flat/bad_period.log
	! scripts/flat_timing.sh --clocks $(FLAT_ARGS) --corners slow \
	  --extra tests/cases/clock_slice_latency.tcl --out build/flat/bad_latency > build/flat/bad_latency.log
	grep -E '^FAIL.(insertion|skew)/clk/slow' build/flat/bad_latency.log
	! scripts/flat_timing.sh --clocks $(FLAT_ARGS) --corners slow \
	  --extra tests/cases/clock_write_clock_latency.tcl --out build/flat/bad_write_clock > build/flat/bad_write_clock.log
	grep -E '^FAIL.skew/clk/slow.*/wclk' build/flat/bad_write_clock.log
	! scripts/flat_timing.sh --resets $(FLAT_ARGS) --corners slow \
	  --extra tests/cases/reset_short_budget.tcl --out build/flat/bad_reset > build/flat/bad_reset.log
	grep -E '^FAIL.buffer_reset' build/flat/bad_reset.log
	sed -f tests/cases/slvt_rvt_to_slvt.sed $(SLVT_SLICE) > build/flat/slvt_bad_slice.v
	! scripts/slvt_share.py --top $(SLVT_TOP) --slice build/flat/slvt_bad_slice.v > build/flat/slvt_bad.log
	grep '^FAIL slvt/count' build/flat/slvt_bad.log
