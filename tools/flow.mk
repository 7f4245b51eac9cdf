# TOOLS
THREADS := 8
SYNTH := gatesyn
PNR := laypnr -exit -no_init -threads $(THREADS)
EQUIV := eqcheck
VIEWER := openroad -exit -no_init -threads $(THREADS)

# DESIGN
TOP := mdp
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(LEVEL)
REPORTS_DIR := $(BUILD_DIR)/reports
LOGS_DIR := $(BUILD_DIR)/logs
FLOW_SDC := constraints/mdp_flow.sdc
VIEWS_SDC := constraints/mdp_views.sdc
# The flow's settings, and a level's own numbers where it has them.
FLOW_CONFIG := flow/config.tcl $(wildcard flow/$(LEVEL).tcl)
RTL_FILES ?= rtl/mdp_pkg.sv $(filter-out rtl/mdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The stage that the final database is written from: the patch stage, or an ECO stage on its result.
FINAL_FROM ?= 10_eco

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(LIB_DIR)/fakeregfile_128x64.lib

export PLATFORM_DIR BUILD_DIR REPORTS_DIR FLOW_SDC TOP THREADS

.PHONY: synth floorplan scan pdn place cts hold groute route final gds eco handoff check-handoff check-handoff-bad equiv equiv-place check-floorplan check-floorplan-final check-floorplan-bad early clean-flow FORCE
FORCE:
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
	@grep -h '^PLACE:' $(LOGS_DIR)/5_place.log

cts: $(BUILD_DIR)/6_cts.odb
	@grep -h '^CTS: slow' $(LOGS_DIR)/6_cts.log
hold: $(BUILD_DIR)/7_hold.odb
	@grep -h '^HOLD:' $(LOGS_DIR)/7_hold.log
groute: $(BUILD_DIR)/8_groute.odb
	@grep -h '^GROUTE:' $(LOGS_DIR)/8_groute.log
route: $(BUILD_DIR)/9_route.odb
	@grep -h '^ROUTE:' $(LOGS_DIR)/9_route.log
eco: $(BUILD_DIR)/10_eco.odb
	@grep -h '^ECO:' $(LOGS_DIR)/10_eco.log
final: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

# ROUTER OPTIONS
# The tree builder spends skew on setup unless a limit is set; 40 ps leaves half of the specification's
# 80 ps for routing and the fast corner.
CTS_OPTIONS := -max_skew 40
# Repair after the tree works on every path under 80 ps of slack. At 10 ps it left the buffer chain that
# placement built on each copy's shared write data (one register, 256 SRAM pins), whose delay moves by
# 40 ps with the tree and set the worst setup slack at 44 to 81 ps.
CTS_REPAIR_OPTIONS := -setup_margin 80
HOLD_OPTIONS :=
# A guard on the detailed route, which otherwise runs to its last iteration. The SRAM pins of every
# third pair lie off the M3 tracks by 4 nm, so wires may leave the tracks to reach them.
ROUTE_OPTIONS := -droute_time_limit 4200 -spread_off_track
export CTS_OPTIONS CTS_REPAIR_OPTIONS HOLD_OPTIONS ROUTE_OPTIONS

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. The stamp is rewritten only
# then, so make sees it as new only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	@echo "$(1)"
	@echo '$(2)' > $(LOGS_DIR)/$(1).log
	@start=$$(date +%s); \
	if ! $(2) >> $(LOGS_DIR)/$(1).log 2>&1; then tail -30 $(LOGS_DIR)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS_DIR)/times.txt
endef

# A constraint that matches nothing is only a warning to the timer. Here it fails the stage.
define matched
	@if grep -hE 'STA-03(49|63|66)|STA-0471' $(LOGS_DIR)/$(1).log; then \
		rm -f $@; echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FLOW_CONFIG) $(FLOW_SDC) $(VIEWS_SDC),$(RTL_FILES) $(RTL_DEFINES) $(shell $(SYNTH) --version))
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(FLOW_CONFIG) flow/floorplan.tcl flow/frozen_pins.txt $(FLOW_SDC) $(VIEWS_SDC),$(shell $(firstword $(PNR)) --version))
$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(FLOW_CONFIG) flow/scan.tcl,)
$(BUILD_DIR)/4_pdn.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_scan.odb $(FLOW_CONFIG) flow/pdn.tcl,)
$(BUILD_DIR)/5_place.stamp: $(BUILD_DIR)/4_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_pdn.odb $(FLOW_CONFIG) flow/place.tcl flow/spares.tcl $(FLOW_SDC) $(VIEWS_SDC),)

$(BUILD_DIR)/6_cts.stamp: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_place.odb $(FLOW_CONFIG) flow/cts.tcl $(FLOW_SDC) $(VIEWS_SDC),$(CTS_OPTIONS) $(CTS_REPAIR_OPTIONS))
$(BUILD_DIR)/7_hold.stamp: $(BUILD_DIR)/6_cts.odb $(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib FORCE
	$(call stamp,$(BUILD_DIR)/6_cts.odb $(FLOW_CONFIG) flow/hold.tcl $(FLOW_SDC) $(VIEWS_SDC),$(HOLD_OPTIONS))
$(BUILD_DIR)/8_groute.stamp: $(BUILD_DIR)/7_hold.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_hold.odb $(FLOW_CONFIG) flow/global_route.tcl $(FLOW_SDC) $(VIEWS_SDC),)
$(BUILD_DIR)/9_route.stamp: $(BUILD_DIR)/8_groute.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_groute.odb $(FLOW_CONFIG) flow/route.tcl $(FLOW_SDC) $(VIEWS_SDC),$(ROUTE_OPTIONS))
$(BUILD_DIR)/10_eco.stamp: $(BUILD_DIR)/9_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/9_route.odb $(FLOW_CONFIG) flow/eco.tcl $(FLOW_SDC) $(VIEWS_SDC),$(ROUTE_OPTIONS))
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	$(call stamp,$(BUILD_DIR)/$(FINAL_FROM).odb $(FLOW_CONFIG) flow/final.tcl,)

# STAGES
$(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib: $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(dir $@)
	sed 's/^library(fakeregfile_128x64)/library(fakeregfile_128x64_fast)/' $< > $@

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@rm -rf $(BUILD_DIR)/synth_stages
	$(call timed,1_synth,env SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FLOW_SDC) \
		SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
		$(SYNTH) tools/synth.tcl)
	@grep -h 'FLOW-040' $(LOGS_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call timed,2_floorplan,$(PNR) flow/floorplan.tcl)
	$(call matched,2_floorplan)
	@grep -h '^FLOORPLAN:' $(LOGS_DIR)/2_floorplan.log

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call timed,3_scan,$(PNR) flow/scan.tcl)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.stamp
	$(call timed,4_pdn,$(PNR) flow/pdn.tcl)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.stamp
	$(call timed,5_place,$(PNR) flow/place.tcl)
	$(call matched,5_place)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.stamp
	$(call timed,6_cts,$(PNR) flow/cts.tcl)
	$(call matched,6_cts)

$(BUILD_DIR)/7_hold.odb: $(BUILD_DIR)/7_hold.stamp
	$(call timed,7_hold,$(PNR) flow/hold.tcl)
	$(call matched,7_hold)

$(BUILD_DIR)/8_groute.odb: $(BUILD_DIR)/8_groute.stamp
	$(call timed,8_groute,$(PNR) flow/global_route.tcl)
	$(call matched,8_groute)

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/9_route.stamp
	$(call timed,9_route,$(PNR) flow/route.tcl)
	$(call matched,9_route)

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/10_eco.stamp
	$(call timed,10_eco,$(PNR) flow/eco.tcl)
	$(call matched,10_eco)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.stamp
	$(call timed,final,env FINAL_FROM=$(FINAL_FROM) $(PNR) flow/final.tcl)
	@grep -h '^FINAL:' $(LOGS_DIR)/final.log

# GDS AND PICTURE
# KLayout merges the routed DEF with the kit's cell layouts. The SRAM has a LEF view only and stays an
# abstract in the GDS.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT := klayout -zz

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py
	$(call timed,gds,env GDS_DEF=$< GDS_OUT=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
		GDS_ALLOW_EMPTY='^fakeregfile_' $(KLAYOUT) -r flow/gds.py)
	@grep -h '^GDS:' $(LOGS_DIR)/gds.log

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.gds flow/picture.py
	$(call timed,picture,env QT_QPA_PLATFORM=offscreen PICTURE_GDS=$< PICTURE_PNG=$@ $(KLAYOUT) -r flow/picture.py)

# HAND-OFF VIEWS
# The views are taken from the layout as it was built, and never rebuild it. The layout is named by full
# paths, which make keeps apart from the flow's own targets.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LAYOUT := $(addprefix $(abspath $(BUILD_DIR))/final.,odb def v spef gds)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                 $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v spef) $(HANDOFF_DIR)/$(TOP)_clock.rpt
STA := sta -no_init -no_splash -exit -threads $(THREADS)

# The constraints are written with their port budgets resolved, one file a mode and corner
# (scripts/handoff.mk), and the model comparison runs on its own: its bad case runs here.
# The drop-in check holds the main line's abstract to release 1.1; the derivative has a tile of its own.
HANDOFF_CHECKS_mdp := check-dropin check-dropin-bad

handoff: $(HANDOFF_VIEWS)
	$(MAKE) check-handoff check-handoff-bad handoff-sdc check-handoff-sdc check-handoff-sdc-bad check-models-bad $(HANDOFF_CHECKS_$(LEVEL))

$(HANDOFF_DIR)/$(TOP).lef: flow/handoff.tcl $(FLOW_CONFIG) $(HANDOFF_LAYOUT)
	@mkdir -p $(dir $@)
	$(call timed,handoff_lef,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(PNR) flow/handoff.tcl)

# One session a corner, since a session with several corners gave every model the slow clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: flow/handoff.tcl $(FLOW_CONFIG) tools/model_timer.tcl $(VIEWS_SDC) $(HANDOFF_LAYOUT) $(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib
	@mkdir -p $(dir $@)
	$(call timed,handoff_$*,env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$* MODEL_TIMER_SETUP=tools/model_timer.tcl $(PNR) flow/handoff.tcl)
	$(call matched,handoff_$*)
	@grep -h '^HANDOFF:' $(LOGS_DIR)/handoff_$*.log

$(HANDOFF_DIR)/$(TOP).%: $(abspath $(BUILD_DIR))/final.%
	@mkdir -p $(dir $@)
	cp $< $@

# The clock report comes from the own clock check on the same layout.
$(HANDOFF_DIR)/$(TOP)_clock.rpt: $(abspath $(BUILD_DIR))/final.def $(abspath $(BUILD_DIR))/final.spef
	$(MAKE) check-clock
	@mkdir -p $(dir $@)
	cp $(BUILD_DIR)/reports/clock_arrivals.rpt $@

check-handoff: $(HANDOFF_VIEWS)
	@env CHECK_TOP=$(TOP) CHECK_CLOCK=clk CHECK_DEF=$(BUILD_DIR)/final.def CHECK_LEF=$(HANDOFF_DIR)/$(TOP).lef \
		$(VIEWER) scripts/check_handoff_lef.tcl > $(LOGS_DIR)/check_handoff_lef.log 2>&1 \
		|| { tail -5 $(LOGS_DIR)/check_handoff_lef.log; exit 1; }
	@grep -h '^HANDOFF-LEF:' $(LOGS_DIR)/check_handoff_lef.log
	@for corner in $(HANDOFF_CORNERS); do \
		env CHECK_TOP=$(TOP) CHECK_CLOCK=clk CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_LIB=$(HANDOFF_DIR)/$(TOP)_$$corner.lib \
			$(STA) scripts/check_handoff_lib.tcl > $(LOGS_DIR)/check_handoff_$$corner.log 2>&1 \
			|| { tail -5 $(LOGS_DIR)/check_handoff_$$corner.log; exit 1; }; \
		grep -h '^HANDOFF-LIB:' $(LOGS_DIR)/check_handoff_$$corner.log; \
	done
	@for file in $(addprefix $(TOP).,gds v spef); do \
		cmp -s $(HANDOFF_DIR)/$$file $$(echo $$file | sed 's|^$(TOP)\.|$(BUILD_DIR)/final.|') \
			|| { echo "check-handoff: $(HANDOFF_DIR)/$$file differs from its source"; exit 1; }; \
		echo "HANDOFF-COPY: $$file, $$(stat -c %s $(HANDOFF_DIR)/$$file) bytes, same as its source"; \
	done

# The bad case renames the clock pin of the slow model; the check must refuse it.
check-handoff-bad: $(HANDOFF_DIR)/$(TOP)_ss.lib
	@mkdir -p $(BUILD_DIR)/checks
	sed 's/pin("clk")/pin("clk_renamed")/' $< > $(BUILD_DIR)/checks/handoff_clock_renamed.lib
	@if env CHECK_TOP=$(TOP) CHECK_CLOCK=clk CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
		CHECK_LIB=$(BUILD_DIR)/checks/handoff_clock_renamed.lib $(STA) scripts/check_handoff_lib.tcl \
		> $(LOGS_DIR)/check_handoff_bad.log 2>&1; then \
		cat $(LOGS_DIR)/check_handoff_bad.log; echo "check-handoff-bad: the check passed a bad model"; exit 1; \
	else grep -h '^HANDOFF-LIB:' $(LOGS_DIR)/check_handoff_bad.log; echo "check-handoff-bad: refused as expected"; fi

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down, and only its exit 0 passes. The scan enable is held low, as in
# functional mode. The placed netlist is proved in two steps: the RTL against the synthesized netlist,
# guided by the synthesis stages, then that netlist against the placed one, register by register and
# without the scan outputs that the chains now drive. A direct proof of the RTL against the placed
# netlist ended with no answer after 23 minutes. The second step turns the control rule off: it takes
# the SI pins that the chains add for new readers of control signals (such as
# g_copy[1].u_predict.capture_lq[6]), so glitches on clocks and resets are not looked for there.
comma := ,
space := $(subst ,, )
EQUIV_LIBS := $(subst '$(space)','$(comma)$(space)',$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

# $(1) folder, $(2) candidate netlist, $(3) log name, $(4) golden sources, $(5) options of the reference,
# $(6) job lines that differ between the steps
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/net.v
	@cp -r $(BUILD_DIR)/synth_stages $(1)/in/stages
	$(call timed,$(3)_ref,$(SYNTH) ref --top $(TOP) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
		$(5) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(4))
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(EQUIV_LIBS)]"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   printf '%b' "$(6)"; } > $(1)/job.yaml
	$(call timed,$(3),(cd $(1) && $(EQUIV) --config job.yaml))
	@grep -h 'Verdict' $(LOGS_DIR)/$(3).log
endef

equiv: $(BUILD_DIR)/eqcheck/report.json
$(BUILD_DIR)/eqcheck/report.json: $(BUILD_DIR)/1_synth.v
	$(call equivalence,$(realpath $(BUILD_DIR))/eqcheck,$(BUILD_DIR)/1_synth.v,eqcheck,$(RTL_FILES),,mode: replace\nhints: ['in/stages']\n)

equiv-place: $(BUILD_DIR)/eqcheck/report.json $(BUILD_DIR)/5_place.odb
	$(call equivalence,$(realpath $(BUILD_DIR))/eqcheck_place,$(BUILD_DIR)/5_place_func.v,eqcheck_place,$(BUILD_DIR)/1_synth.v,--remove-port scan_out,registers: paired\ncontrol_rule: off\n)

# SIZE CHECKS
# scripts/checks.mk elaborates the RTL as synthesis reads it and as the equivalence reference is written,
# with the size define, any top parameters (name=value), the sources and a scratch file as arguments.
# read_rtl only notes the files, and the design is elaborated at link_design.
SIZE_READ_synthesis = $(SYNTH) -e "read_liberty $(SLOW_LIBS)" "read_rtl -top $(TOP) -define $(1) $(addprefix -parameter ,$(2)) $(3)" link_design
SIZE_READ_reference = $(SYNTH) ref --top $(TOP) -D $(1) $(addprefix -G ,$(2)) $(addprefix --lib ,$(SLOW_LIBS)) \
	--threads $(CHECK_THREADS) -o $(4) $(3)

# CHECKS
check-floorplan: $(BUILD_DIR)/5_place.odb
	CHECK_DEF=$(BUILD_DIR)/5_place.def $(VIEWER) scripts/check_floorplan.tcl

# The same check on the routed layout, for an ECO that places cells after the flow.
check-floorplan-final: $(BUILD_DIR)/final.def
	CHECK_DEF=$(BUILD_DIR)/final.def $(VIEWER) scripts/check_floorplan.tcl

# The bad case moves one dispatch pin to the south edge; the check must refuse it.
check-floorplan-bad: $(BUILD_DIR)/5_place.odb
	@if CHECK_DEF=$(BUILD_DIR)/5_place.def CHECK_EDIT=tests/cases/floorplan_pin_moved.tcl \
		$(VIEWER) scripts/check_floorplan.tcl > $(LOGS_DIR)/check_floorplan_bad.log 2>&1; then \
		cat $(LOGS_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else grep -h 'FAIL' $(LOGS_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: refused as expected"; fi

early: $(BUILD_DIR)/5_place.odb $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.def --out $(SIGNOFF_OUT)/early

clean-flow:
	rm -rf $(BUILD_DIR)
