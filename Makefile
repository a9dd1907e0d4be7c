# Lanarkite-RA build

DESIGN    := lanarkite_ra
BUILD_DIR ?= build/$(DESIGN)
OPENROAD  ?= openroad
YOSYS     ?= yosys
KLAYOUT   ?= klayout
PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR RTL_FILES NUM_CODERS FLOW_OVERRIDE

STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs

# Inputs of each stage, compared by content
settings := $(sort $(wildcard flow/settings/*.tcl)) flow/common.tcl flow/corner_rc.tcl $(FLOW_OVERRIDE)
sdc      := constraints/func.sdc constraints/implementation.sdc
synth_inputs       := flow/synth.tcl flow/settings/design.tcl flow/settings/synth.tcl $(RTL_FILES) NUM_CODERS=$(NUM_CODERS)
floorplan_inputs   := flow/floorplan.tcl $(settings) $(sdc)
scan_inputs        := flow/scan_replace.tcl $(settings) $(sdc)
pdn_inputs         := flow/pdn.tcl $(settings)
place_inputs       := flow/place.tcl flow/scan_stitch.tcl flow/buffer_chains.tcl $(settings) $(sdc)
cts_inputs         := flow/cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/shift_hold.tcl $(settings) $(sdc) constraints/shift.sdc
global_route_inputs := flow/global_route.tcl flow/route_balance.tcl flow/clock_balance.tcl $(settings) $(sdc)
grt_repair_inputs  := flow/grt_repair.tcl flow/hold_mend.tcl flow/shift_hold.tcl $(settings) $(sdc) constraints/shift.sdc
detail_route_inputs := flow/detail_route.tcl $(settings)
eco_inputs         := flow/eco.tcl flow/clock_balance.tcl flow/hold_mend.tcl flow/extract_corners.tcl flow/diode_fanout.tcl flow/rebuffer.tcl $(settings) $(sdc)
finish_inputs      := flow/finish.tcl flow/gds.py $(settings)
views_inputs       := flow/views.tcl flow/extract_corners.tcl $(settings) $(sdc) constraints/shift.sdc

$(STAMPS)/%.hash: FORCE
	@flow/stamp.sh $@ $($*_inputs)

FORCE:

.DELETE_ON_ERROR:

# An openroad stage fails on a Tcl error and on a constraint that names nothing
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "$(2)"
	@$(OPENROAD) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(LOGS)/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

# Stages
.PHONY: synth floorplan place cts grt global-route route eco gds views floorplan-check early clean-flow model bench

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
global-route: $(BUILD_DIR)/5_global_route.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/lanarkite_ra.shift.sdc

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo 1_synth
	@$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/floorplan.hash
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb $(STAMPS)/scan.hash
	$(call openroad_stage,flow/scan_replace.tcl,2_2_scan)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan.odb $(STAMPS)/pdn.hash
	$(call openroad_stage,flow/pdn.tcl,2_3_pdn)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_3_pdn.odb $(STAMPS)/place.hash
	$(call openroad_stage,flow/place.tcl,3_place)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(STAMPS)/cts.hash
	$(call openroad_stage,flow/cts.tcl,4_1_cts)
	@SHIFT_INPUT=4_1_cts SHIFT_OUTPUT=4_cts SHIFT_PARASITICS=placement $(MAKE) --no-print-directory shift-hold STAGE_LOG=4_2_shift_hold

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS)/global_route.hash
	$(call openroad_stage,flow/global_route.tcl,5_1_0_grt)
	$(call openroad_stage,flow/route_balance.tcl,5_1_1_route_balance)

$(BUILD_DIR)/5_global_route.odb: $(BUILD_DIR)/5_1_grt.odb $(STAMPS)/grt_repair.hash
	$(call openroad_stage,flow/grt_repair.tcl,5_2_grt_repair)
	@SHIFT_INPUT=5_2_grt_repair SHIFT_OUTPUT=5_global_route SHIFT_PARASITICS=global_routing $(MAKE) --no-print-directory shift-hold STAGE_LOG=5_3_shift_hold

# Hold repair under the shift constraints, a session of its own after a functional repair
.PHONY: shift-hold
shift-hold:
	$(call openroad_stage,flow/shift_hold.tcl,$(STAGE_LOG))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_global_route.odb $(STAMPS)/detail_route.hash
	$(call openroad_stage,flow/detail_route.tcl,6_route)

# Repair on the extracted routed wires, and an incremental route of the changed nets, in two rounds.
# The second round reads the first one's own routes: in G14 the 20 pins over the slew limit at sign-off
# were all on nets that the first round had routed again, and its extraction showed each of them.
$(BUILD_DIR)/6_eco_r1.odb: $(BUILD_DIR)/6_route.odb $(STAMPS)/eco.hash
	@ECO_OUTPUT=6_eco_r1 $(MAKE) --no-print-directory eco-round STAGE_LOG=6_eco_r1

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_eco_r1.odb $(STAMPS)/eco.hash
	@ECO_INPUT=6_eco_r1 ECO_OUTPUT=6_eco ECO_PREFIX=eco2_ ECO_CLOCK_MOVES=1 $(MAKE) --no-print-directory eco-round STAGE_LOG=6_eco

.PHONY: eco-round
eco-round:
	$(call openroad_stage,flow/eco.tcl,$(STAGE_LOG))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/6_eco.odb $(STAMPS)/finish.hash
	$(call openroad_stage,flow/finish.tcl,7_finish)
	@echo 7_gds
	@$(KLAYOUT) -zz -r flow/gds.py -rd build_dir=$(BUILD_DIR) > $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; }

# Hand-off views, a session for each corner with the typical one first
$(BUILD_DIR)/views/lanarkite_ra.shift.sdc: $(BUILD_DIR)/final.gds $(STAMPS)/views.hash
	@mkdir -p $(LOGS)
	@for corner in typ slow fast func shift; do \
	  echo 8_views_$$corner; \
	  VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/8_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/8_views_$$corner.log; exit 1; }; \
	done

# Revision B: the hold and transition ECO on A's final database, then B's finish, GDS and views
B_DESIGN    := $(DESIGN)_b
B_BUILD_DIR ?= build/$(B_DESIGN)
B_THREADS   ?= 4
B_STAMPS    := $(B_BUILD_DIR)/stamps
B_LOGS      := $(B_BUILD_DIR)/logs
ECO_B_BASE  ?= $(BUILD_DIR)/7_final.odb
revb_env    := BUILD_DIR=$(B_BUILD_DIR) FLOW_THREADS=$(B_THREADS)

sdc_b        := constraints/func_b.sdc constraints/shift_b.sdc constraints/implementation_b.sdc
eco_b_inputs := flow/eco_b.tcl flow/setup_guard.tcl flow/revb.tcl flow/extract_corners.tcl flow/hold_mend.tcl flow/diode_fanout.tcl flow/rebuffer.tcl $(settings) $(sdc) $(sdc_b)
finish_b_inputs := flow/finish.tcl flow/gds.py flow/revb.tcl $(settings) $(sdc) $(sdc_b)
views_b_inputs  := flow/views.tcl flow/revb.tcl flow/extract_corners.tcl flow/eco_b.tcl $(settings) $(sdc) $(sdc_b) constraints/shift.sdc

$(B_STAMPS)/%.hash: FORCE
	@flow/stamp.sh $@ $($*_inputs)

define revb_stage
	@mkdir -p $(B_LOGS)
	@echo "$(2)"
	@$(revb_env) $(3) $(OPENROAD) -no_init -exit $(1) > $(B_LOGS)/$(2).log 2>&1 || { tail -20 $(B_LOGS)/$(2).log; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(B_LOGS)/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

.PHONY: eco-b gds-b views-b handoff

eco-b: $(B_BUILD_DIR)/6_eco.odb
gds-b: $(B_BUILD_DIR)/final.gds
views-b: $(B_BUILD_DIR)/views/$(B_DESIGN).shift.sdc

# A's final database comes from A's finish stage; the ECO never writes into A's folder
# In three rounds: each later round repairs the previous one's own routes, and keeps its input unchanged
# when that has nothing to repair (flow/eco_b.tcl). B15 and B16 left 2 pins and 1 pin just over 0.9 ns,
# on nets whose pins no round had changed; the repairs now keep margins for that (flow/revb.tcl).
$(B_BUILD_DIR)/6_eco_r1.odb: $(BUILD_DIR)/final.gds $(B_STAMPS)/eco_b.hash
	$(call revb_stage,flow/eco_b.tcl,6_eco_b_r1,ECO_B_BASE=$(ECO_B_BASE) ECO_B_OUTPUT=6_eco_r1)

$(B_BUILD_DIR)/6_eco_r2.odb: $(B_BUILD_DIR)/6_eco_r1.odb $(B_STAMPS)/eco_b.hash
	$(call revb_stage,flow/eco_b.tcl,6_eco_b_r2,ECO_B_BASE=$(ECO_B_BASE) ECO_B_INPUT=$(B_BUILD_DIR)/6_eco_r1.odb ECO_B_OUTPUT=6_eco_r2 ECO_B_PREFIX=eco_b2_)

$(B_BUILD_DIR)/6_eco.odb: $(B_BUILD_DIR)/6_eco_r2.odb $(B_STAMPS)/eco_b.hash
	$(call revb_stage,flow/eco_b.tcl,6_eco_b,ECO_B_BASE=$(ECO_B_BASE) ECO_B_INPUT=$(B_BUILD_DIR)/6_eco_r2.odb ECO_B_OUTPUT=6_eco ECO_B_PREFIX=eco_b3_)

$(B_BUILD_DIR)/final.gds: $(B_BUILD_DIR)/6_eco.odb $(B_STAMPS)/finish_b.hash
	$(call revb_stage,flow/finish.tcl,7_finish,FLOW_OVERRIDE=flow/revb.tcl)
	@echo 7_gds_b
	@$(KLAYOUT) -zz -r flow/gds.py -rd build_dir=$(B_BUILD_DIR) > $(B_LOGS)/7_gds.log 2>&1 || { tail -20 $(B_LOGS)/7_gds.log; exit 1; }

$(B_BUILD_DIR)/views/$(B_DESIGN).shift.sdc: $(B_BUILD_DIR)/final.gds $(B_STAMPS)/views_b.hash
	@mkdir -p $(B_LOGS)
	@for corner in typ slow fast func shift; do \
	  echo 8_views_b_$$corner; \
	  $(revb_env) FLOW_OVERRIDE=flow/revb.tcl VIEW_REVISION=B VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views.tcl > $(B_LOGS)/8_views_$$corner.log 2>&1 || { tail -20 $(B_LOGS)/8_views_$$corner.log; exit 1; }; \
	done

# Hand-off of the three revisions: each revision's views beside its GDS and netlist, B's ECO script, and C's
# ECO script with the patches of its RTL and testbench
handoff: views views-b views-c
	@for revision in $(BUILD_DIR) $(B_BUILD_DIR) $(C_BUILD_DIR); do \
	  cp $$revision/final.gds $$revision/views/$$(basename $$revision).gds; \
	  cp $$revision/final.v $$revision/views/$$(basename $$revision).v; \
	done
	cp flow/eco_b.tcl $(B_BUILD_DIR)/views/
	cp flow/eco_c.tcl eco/rtl_c.patch eco/bench_c.patch $(C_BUILD_DIR)/views/

# Revision C: the functional ECO on B's final database, from RTL and testbench copies patched by eco/
# C runs at 8 threads: its rounds are mostly detailed routing, and a run repeats exactly at a fixed count
C_DESIGN    := $(DESIGN)_c
C_BUILD_DIR ?= build/$(C_DESIGN)
C_THREADS   ?= 8
C_STAMPS    := $(C_BUILD_DIR)/stamps
C_LOGS      := $(C_BUILD_DIR)/logs
C_SRC       := $(C_BUILD_DIR)/src
ECO_C_BASE  ?= $(B_BUILD_DIR)/7_final.odb
revc_env    := BUILD_DIR=$(C_BUILD_DIR) FLOW_THREADS=$(C_THREADS)
# Options of C's ECO that runs C10 to C17 tried (runs/revc_fourth_eco.rst): ECO_C_COMPACT=1 (cones held
# together in the settle), ECO_C_DETOUR=1 (nets across an SRAM buffered round it), ECO_SETUP_GUARD=1 (a setup
# guard band on the patch's endpoints, flow/setup_guard.tcl), ECO_C_RENEW_NETS=1 (B's nets with changed pins
# timed from estimates) and ECO_ROUTE_ADJUSTMENT=share (one capacity share kept back on every layer in the
# ECOs' incremental routes). C's layout is run C20's, with the first three. With C_ECO_OPTIONS empty the
# scripts take the code paths of C9's flow (5a3cfb4), which had a second repair round; that was not run again.
C_ECO_OPTIONS ?= ECO_C_COMPACT=1 ECO_SETUP_GUARD=1 ECO_C_DETOUR=1
# C's repair rounds: buffering for setup, and only B's cells held in place
revc_round_env := ECO_SETUP_BUFFERING=1 ECO_B_BASE_FROZEN=1 $(C_ECO_OPTIONS)

source_c_inputs  := $(sort $(wildcard rtl/*.sv)) eco/rtl_c.patch
bench_c_inputs   := $(sort $(wildcard tb/*)) eco/bench_c.patch
synth_c_inputs   := flow/synth.tcl flow/settings/design.tcl flow/settings/synth.tcl NUM_CODERS=$(NUM_CODERS)
patch_c_inputs   := scripts/eco_c_compare scripts/eco_c_netlist.py
eco_c_inputs     := flow/eco_c.tcl flow/setup_guard.tcl flow/revb.tcl C_ECO_OPTIONS=$(C_ECO_OPTIONS) flow/clock_balance.tcl flow/extract_corners.tcl flow/hold_mend.tcl flow/diode_fanout.tcl $(settings) $(sdc) $(sdc_b)
finish_c_inputs  := $(finish_b_inputs)
eco_c2_inputs    := $(eco_b_inputs) C_ECO_OPTIONS=$(C_ECO_OPTIONS)
route_mend_inputs := flow/route_mend.tcl flow/rebuffer.tcl flow/revb.tcl flow/extract_corners.tcl flow/diode_fanout.tcl $(settings) $(sdc) $(sdc_b)
views_c_inputs   := flow/views_c.tcl flow/revb.tcl flow/extract_corners.tcl flow/eco_c.tcl $(settings) $(sdc) $(sdc_b) constraints/shift.sdc

$(C_STAMPS)/%.hash: FORCE
	@flow/stamp.sh $@ $($*_inputs)

define revc_stage
	@mkdir -p $(C_LOGS)
	@echo "$(2)"
	@$(revc_env) $(3) $(OPENROAD) -no_init -exit $(1) > $(C_LOGS)/$(2).log 2>&1 || { tail -20 $(C_LOGS)/$(2).log; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(C_LOGS)/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

.PHONY: src-c synth-c eco-c gds-c views-c

src-c: $(C_SRC)/rtl.list $(C_SRC)/tb.list
synth-c: $(C_BUILD_DIR)/1_synth.v
eco-c: $(C_BUILD_DIR)/6_eco.odb
gds-c: $(C_BUILD_DIR)/final.gds
views-c: $(C_BUILD_DIR)/views/$(C_DESIGN).shift.sdc

# Copies of rtl/ with the RTL patch and of tb/ with the testbench patch. They are made apart, so that a
# change to the bench alone does not synthesize C again and start its ECO over.
$(C_SRC)/rtl.list: $(C_STAMPS)/source_c.hash
	@echo src_c
	@rm -rf $(C_SRC)/rtl
	@mkdir -p $(C_SRC)
	@cp -r rtl $(C_SRC)/
	@patch -s -p1 -d $(C_SRC) < eco/rtl_c.patch
	@ls $(C_SRC)/rtl/*.sv > $@

$(C_SRC)/tb.list: $(C_STAMPS)/bench_c.hash
	@echo bench_src_c
	@rm -rf $(C_SRC)/tb
	@mkdir -p $(C_SRC)
	@cp -r tb $(C_SRC)/
	@patch -s -p1 -d $(C_SRC) < eco/bench_c.patch
	@ls $(C_SRC)/tb/* > $@

# Synthesis of the patched RTL with A's script and settings
$(C_BUILD_DIR)/1_synth.v: $(C_SRC)/rtl.list $(C_STAMPS)/synth_c.hash
	@mkdir -p $(C_LOGS) $(C_BUILD_DIR)/reports
	@echo 1_synth_c
	@BUILD_DIR=$(C_BUILD_DIR) RTL_FILES="$$(cat $(C_SRC)/rtl.list)" $(YOSYS) -q -l $(C_LOGS)/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -20 $(C_LOGS)/1_synth.log; exit 1; }

# Registers whose next state changed against A's netlist, which B keeps, and their cones in C's netlist
$(C_BUILD_DIR)/eco/patch.tcl: $(C_BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v $(C_STAMPS)/patch_c.hash
	@mkdir -p $(C_LOGS)
	@echo eco_c_compare
	@scripts/eco_c_compare $(BUILD_DIR)/1_synth.v $(C_BUILD_DIR)/1_synth.v $(C_BUILD_DIR)/eco > $(C_LOGS)/eco_c_compare.log 2>&1 \
	  || { tail -20 $(C_LOGS)/eco_c_compare.log; exit 1; }
	@python3 scripts/eco_c_netlist.py cones $(C_BUILD_DIR)/1_synth.v $(C_BUILD_DIR)/eco/changed.txt $@.new \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach master,256x64 256x32 512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(master)_c2_bm_bist_slow_1p08V_125C.lib) \
	  >> $(C_LOGS)/eco_c_compare.log 2>&1 || { tail -20 $(C_LOGS)/eco_c_compare.log; exit 1; }
	@mv $@.new $@

# The patch on B's final database, then one repair round on the patch's own routes by B's ECO script, in
# which only B's own cells are held in place (ECO_B_BASE_FROZEN), so that the patch's cells may move when a
# repair resizes them. The nets that a round changes are timed from placement estimates and route slower
# than they read, and a further round ended worse than its input each time it ran (runs/revc_fourth_eco.rst),
# so the round is followed by the route mend.
$(C_BUILD_DIR)/6_eco_r1.odb: $(B_BUILD_DIR)/final.gds $(C_BUILD_DIR)/eco/patch.tcl $(C_STAMPS)/eco_c.hash
	$(call revc_stage,flow/eco_c.tcl,6_eco_c_r1,ECO_C_BASE=$(ECO_C_BASE) ECO_C_PATCH=$(C_BUILD_DIR)/eco/patch.tcl ECO_C_OUTPUT=6_eco_r1 $(C_ECO_OPTIONS))

$(C_BUILD_DIR)/6_eco_r2.odb: $(C_BUILD_DIR)/6_eco_r1.odb $(C_STAMPS)/eco_c2.hash
	$(call revc_stage,flow/eco_b.tcl,6_eco_c_r2,ECO_B_BASE=$(ECO_C_BASE) ECO_B_INPUT=$(C_BUILD_DIR)/6_eco_r1.odb ECO_B_OUTPUT=6_eco_r2 ECO_B_PREFIX=eco_c2_ $(revc_round_env))

# The route mend (flow/route_mend.tcl) on the round's routed result, judged on its own extracted wires: a
# pass mends what its input's routes leave over the data slew, capacitance or fanout limits or short of
# setup, and routes again only the nets of the cells that it changes. Passes run until one finds nothing
# to mend; the last of at most MEND_PASSES only judges, so that the stage's result has always been judged.
MEND_PASSES ?= 5
$(C_BUILD_DIR)/6_eco.odb: $(C_BUILD_DIR)/6_eco_r2.odb $(C_STAMPS)/route_mend.hash
	@mkdir -p $(C_LOGS)
	@rm -f $(C_BUILD_DIR)/6_mend_*.clean
	@input=$(C_BUILD_DIR)/6_eco_r2.odb; \
	for pass in $$(seq 1 $(MEND_PASSES)); do \
	  echo 6_mend_$$pass; \
	  judge_only=$$([ $$pass = $(MEND_PASSES) ] && echo 1 || echo 0); \
	  $(revc_env) ECO_B_BASE=$(ECO_C_BASE) MEND_INPUT=$$input MEND_OUTPUT=6_mend_$$pass MEND_PREFIX=eco_c_mend$${pass}_ \
	    MEND_JUDGE_ONLY=$$judge_only $(OPENROAD) -no_init -exit flow/route_mend.tcl > $(C_LOGS)/6_mend_$$pass.log 2>&1 \
	    || { tail -20 $(C_LOGS)/6_mend_$$pass.log; exit 1; }; \
	  ! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(C_LOGS)/6_mend_$$pass.log || { echo "6_mend_$$pass: a constraint matches nothing"; exit 1; }; \
	  grep -E "^(input, extracted|mend:|nothing to mend|left over)" $(C_LOGS)/6_mend_$$pass.log; \
	  input=$(C_BUILD_DIR)/6_mend_$$pass.odb; \
	  if [ -f $(C_BUILD_DIR)/6_mend_$$pass.clean ]; then break; fi; \
	done; \
	cp $$input $@

$(C_BUILD_DIR)/final.gds: $(C_BUILD_DIR)/6_eco.odb $(C_STAMPS)/finish_c.hash
	$(call revc_stage,flow/finish.tcl,7_finish,FLOW_OVERRIDE=flow/revb.tcl)
	@echo 7_gds_c
	@$(KLAYOUT) -zz -r flow/gds.py -rd build_dir=$(C_BUILD_DIR) > $(C_LOGS)/7_gds.log 2>&1 || { tail -20 $(C_LOGS)/7_gds.log; exit 1; }

$(C_BUILD_DIR)/views/$(C_DESIGN).shift.sdc: $(C_BUILD_DIR)/final.gds $(C_STAMPS)/views_c.hash
	@mkdir -p $(C_LOGS)
	@for corner in typ slow fast func shift; do \
	  echo 8_views_c_$$corner; \
	  $(revc_env) FLOW_OVERRIDE=flow/revb.tcl VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit flow/views_c.tcl > $(C_LOGS)/8_views_$$corner.log 2>&1 || { tail -20 $(C_LOGS)/8_views_$$corner.log; exit 1; }; \
	done

# Floorplan and scan targets on the placed database
floorplan-check: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed database, ahead of routing
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb

clean-flow:
	rm -rf $(BUILD_DIR)

# Model and testbench
model:
	$(MAKE) -C model

BENCH_DIR ?= build

bench:
	BENCH_BUILD=$(BENCH_DIR)/bench scripts/run_bench.sh

# The burst case alone, which the workload run also plays after its own blocks
.PHONY: burst stall coders bench-cases header-counts
burst:
	BENCH_BUILD=$(BENCH_DIR)/burst BENCH_RUNS=+test=burst scripts/run_bench.sh

# Blocks whose finest candidate stalls the coders until it is dropped, judged against the goal
stall:
	BENCH_BUILD=$(BENCH_DIR)/stall BENCH_RUNS=+test=stall scripts/run_bench.sh

# Workload and burst at every coder count that the design accepts, each count in its own build
coders:
	@status=0; \
	for count in 2 3 4; do \
	  echo "NUM_CODERS=$$count"; \
	  NUM_CODERS=$$count BENCH_BUILD=$(BENCH_DIR)/coders$$count BENCH_RUNS=+test=workload scripts/run_bench.sh || status=1; \
	done; \
	exit $$status

# Each bad input must make the bench report its own miss. An entry names the patch, the run and the miss.
BAD_PATCHES := probe_share_valid:workload:share_valid.high \
  probe_mel_index:workload:MEL.byte.written.at.index.33 \
  probe_ntb_steady:ntb:first_of_tile.start.in.the.cycle.after.NTB \
  gap_selection_waits:gap:gap.after.block.0: \
  restart_budget_cleared:framing:not.counted,.but.BUDGET \
  restart_cost_read:framing:not.counted,.though.the.one \
  mel_byte30_bit7:coders:segment.does.not.match:.block.19 \
  selector_free_half:coders:SITOUTS.[0-9]*,.though \
  selector_half_compare:coders:segment.does.not.match:.block.26 \
  selector_high_one:predictor:segment.does.not.match:.block.1.*plane.1.outside \
  selector_upper_less:predictor:segment.does.not.match:.block.1.*plane.0.outside \
  histogram_late:predictor:segment.does.not.match:.block.1.*plane.1.outside \
  sram_write_through:predictor:u_md.read_probes:.macro.read.data.changed \
  header_used_kept:framing:header.of.precinct.22..22: \
  header_used_kept:reset_clk:header.of.precinct.16..16:

# The count of headers waiting in HB at each rst_n and restart of the framing and reset_clk runs, read
# inside the design by a build of the bench that only this target makes
header-counts:
	BENCH_PATCH=tests/cases/header_count_note.patch BENCH_BUILD=$(BENCH_DIR)/header_counts \
	  BENCH_RUNS="$$(printf '+test=framing\n+test=reset_clk')" scripts/run_bench.sh
	@grep -h "^HEADERS" $(BENCH_DIR)/header_counts/test=framing.log $(BENCH_DIR)/header_counts/test=reset_clk.log

bench-cases:
	@for entry in $(BAD_PATCHES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; \
	  echo "tests/cases/$$name.patch"; \
	  BENCH_PATCH=tests/cases/$$name.patch BENCH_BUILD=$(BENCH_DIR)/$$name BENCH_RUNS=+test=$${rest%%:*} \
	    scripts/run_bench.sh | grep "^MISS .*$${rest#*:}" || { echo "$$name: no such miss"; exit 1; }; \
	done
	@echo "tests/cases/burst/blocks_wrong_crc.hex"
	@BENCH_BUILD=$(BENCH_DIR)/burst BENCH_RUNS="+test=burst +records=blocks_wrong_crc.hex" scripts/run_bench.sh \
	  | grep "^MISS .*block 24" || { echo "blocks_wrong_crc.hex: block 24 passed"; exit 1; }
	@for records in blocks_stale.hex blocks_early.hex; do \
	  echo "tests/cases/config/$$records"; \
	  BENCH_BUILD=$(BENCH_DIR)/config BENCH_RUNS="+test=config +records=$$records" scripts/run_bench.sh \
	    | grep "^MISS" || { echo "$$records: the config run passed"; exit 1; }; \
	done

# Own checks
.PHONY: own-checks guide-check scan-shift reset-x clock-targets macro-edge-drc

own-checks: scan-shift reset-x clock-targets macro-edge-drc guide-check


# Every signal net's pins inside its global-route guides, which cells moved after the route would leave
guide-check: $(BUILD_DIR)/5_global_route.odb
	GUIDE_CHECK_ODB=$(BUILD_DIR)/5_global_route.odb $(OPENROAD) -no_init -exit scripts/guide_check.tcl
scan-shift:
	scripts/scan_shift_sim

reset-x:
	scripts/reset_x_sim

clock-targets:
	$(OPENROAD) -no_init -exit scripts/clock_targets.tcl

# The kit's DRC deck on each pair of coder SRAMs that face each other, on 4 cores for about half an hour
macro-edge-drc:
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/macro_edge_drc.py $(if $(EDGE_ODB),--odb $(EDGE_ODB)) $(if $(EDGE_CASE),--case $(EDGE_CASE))

# Revision B's own checks: ECO share, hold cells, clock targets, and scan shift on B's database
.PHONY: own-checks-b eco-b-checks scan-shift-b eco-b-cases

own-checks-b: eco-b-checks scan-shift-b

eco-b-checks:
	TARGETS_ODB=$(B_BUILD_DIR)/7_final.odb TARGETS_BASE=$(ECO_B_BASE) $(OPENROAD) -no_init -exit scripts/eco_b_checks.tcl

scan-shift-b:
	scripts/scan_shift_sim --odb $(B_BUILD_DIR)/7_final.odb

# Each bad input must make its check fail
eco-b-cases:
	@for case in tests/cases/eco_b_over_allowance.tcl tests/cases/eco_b_hold_heavy.tcl tests/cases/clock_targets_late_sram.tcl; do \
	  echo "$$case"; \
	  if TARGETS_CASE=$$case TARGETS_ODB=$(B_BUILD_DIR)/7_final.odb TARGETS_BASE=$(ECO_B_BASE) \
	    $(OPENROAD) -no_init -exit scripts/eco_b_checks.tcl > $(B_LOGS)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: the check passed on a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL" $(B_LOGS)/$$(basename $$case .tcl).log; \
	done

# Revision C's own checks: scan shift at the chains' new lengths, the four-state reset check on the patched
# RTL, the ECO's size, hold cells and clock targets with the new sinks
.PHONY: own-checks-c eco-c-checks scan-shift-c reset-x-c eco-c-cases

own-checks-c: eco-c-checks scan-shift-c reset-x-c

eco-c-checks:
	TARGETS_ODB=$(C_BUILD_DIR)/7_final.odb TARGETS_BASE=$(ECO_C_BASE) $(OPENROAD) -no_init -exit scripts/eco_c_checks.tcl

scan-shift-c:
	scripts/scan_shift_sim --odb $(C_BUILD_DIR)/7_final.odb

reset-x-c:
	scripts/reset_x_sim --case eco/rtl_c.patch

# Each bad input must make its check fail
eco-c-cases:
	@mkdir -p $(C_LOGS)
	@for case in tests/cases/eco_c_over_size.tcl tests/cases/eco_b_hold_heavy.tcl tests/cases/clock_targets_late_sram.tcl; do \
	  echo "$$case"; \
	  if TARGETS_CASE=$$case TARGETS_ODB=$(C_BUILD_DIR)/7_final.odb TARGETS_BASE=$(ECO_C_BASE) \
	    $(OPENROAD) -no_init -exit scripts/eco_c_checks.tcl > $(C_LOGS)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: the check passed on a bad input"; exit 1; \
	  fi; \
	  grep "^FAIL" $(C_LOGS)/$$(basename $$case .tcl).log; \
	done
	@echo "tests/cases/scan_chain_c_bypass.tcl"
	@if scripts/scan_shift_sim --odb $(C_BUILD_DIR)/7_final.odb --case tests/cases/scan_chain_c_bypass.tcl > $(C_LOGS)/scan_chain_c_bypass.log 2>&1; then \
	  echo "scan_chain_c_bypass.tcl: the shift passed on a bad input"; exit 1; \
	fi
	@grep "^FAIL" $(C_LOGS)/scan_chain_c_bypass.log
	@echo "tests/cases/reset_x_pkt_valid.patch on the patched RTL"
	@cat eco/rtl_c.patch tests/cases/reset_x_pkt_valid.patch > $(C_LOGS)/reset_x_c_pkt_valid.patch
	@if scripts/reset_x_sim --case $(C_LOGS)/reset_x_c_pkt_valid.patch > $(C_LOGS)/reset_x_c_pkt_valid.log 2>&1; then \
	  echo "reset_x_pkt_valid.patch: the reset check passed on a bad input"; exit 1; \
	fi
	@grep "^RESET X FAIL\|^X " $(C_LOGS)/reset_x_c_pkt_valid.log | head -5

# Continuous integration: function checks beside the flow through global placement
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CONFIG  := signoff/lanarkite_ra.toml

.PHONY: ci ci-function ci-flow signoff

ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	scripts/reset_x_sim

ci-flow: place
	$(MAKE) floorplan-check
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/3_place.odb

# Whole sign-off from a clean checkout: every stage to GDS, the command and the own checks for revision A,
# then for B's ECO on A's final database and for C's ECO on B's; then the hand-off views.
# Run as `make -j3 signoff`. The sign-offs run one after another, A, B, then C, since two side by side ran
# the machine's memory out; B's and C's stages still build beside A's sign-off. Each revision's output goes
# to its own log; the target fails if any revision fails.
CONFIG_B := signoff/$(B_DESIGN).toml
CONFIG_C := signoff/$(C_DESIGN).toml
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-a signoff-b signoff-c

signoff-a: $(BUILD_DIR)/final.gds
	@echo "signoff-a (log: $(BUILD_DIR)/signoff_a.log)"
	@status=0; \
	{ $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; } > $(BUILD_DIR)/signoff_a.log 2>&1; \
	echo $$status > $(BUILD_DIR)/signoff_a.status

signoff-b: $(B_BUILD_DIR)/final.gds | signoff-a
	@echo "signoff-b (log: $(B_BUILD_DIR)/signoff_b.log)"
	@status=0; \
	{ $(SIGNOFF) run $(CONFIG_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_B) || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-b || status=1; } > $(B_BUILD_DIR)/signoff_b.log 2>&1; \
	echo $$status > $(B_BUILD_DIR)/signoff_b.status

signoff-c: $(C_BUILD_DIR)/final.gds $(C_SRC)/tb.list | signoff-b
	@echo "signoff-c (log: $(C_BUILD_DIR)/signoff_c.log)"
	@status=0; \
	{ $(SIGNOFF) run $(CONFIG_C) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_C) || status=1; \
	  $(MAKE) --no-print-directory -k own-checks-c || status=1; } > $(C_BUILD_DIR)/signoff_c.log 2>&1; \
	echo $$status > $(C_BUILD_DIR)/signoff_c.status

signoff: signoff-a signoff-b signoff-c handoff
	@grep -h "^SIGNOFF " $(BUILD_DIR)/signoff_a.log $(B_BUILD_DIR)/signoff_b.log $(C_BUILD_DIR)/signoff_c.log
	@grep -h "^\(PASS\|FAIL\)" $(BUILD_DIR)/signoff_a.log $(B_BUILD_DIR)/signoff_b.log $(C_BUILD_DIR)/signoff_c.log || true
	@test "$$(cat $(BUILD_DIR)/signoff_a.status $(B_BUILD_DIR)/signoff_b.status $(C_BUILD_DIR)/signoff_c.status)" = "$$(printf '0\n0\n0')"

# Revision C's bench: A's bench targets on the RTL and bench with eco/rtl_c.patch and eco/bench_c.patch
# applied, in the copy of rtl/ and tb/ that scripts/run_bench.sh makes in each build folder. The runs
# come from design_c.json, the goal from the same limits file.
C_PATCHES := eco/rtl_c.patch eco/bench_c.patch
c_bench    = BENCH_DESIGN=design_c.json BENCH_PATCH="$(C_PATCHES)"

.PHONY: bench-c dense-c lanes-c coders-c bench-cases-c backlog-miter

# The backlog's next state of revision C in the patch's form against its first form, by a SAT proof; the
# same miter with the select swapped must fail
backlog-miter:
	$(YOSYS) -q -p "read_slang tests/cases/backlog_next_miter.sv; prep -top backlog_next_miter; sat -prove same 1 -verify"
	! $(YOSYS) -q -p "read_slang -D BAD_SELECT tests/cases/backlog_next_miter.sv; prep -top backlog_next_miter; sat -prove same 1 -verify" > /dev/null 2>&1
	@echo "backlog-miter: the two forms are equal, and the swapped select is caught"

bench-c:
	$(c_bench) BENCH_BUILD=$(BENCH_DIR)/bench_c scripts/run_bench.sh

# Dense content alone: the stall, dense and tail cases, each judged against the goal
dense-c:
	$(c_bench) BENCH_BUILD=$(BENCH_DIR)/dense_c BENCH_RUNS="$$(printf '+test=stall\n+test=dense\n+test=tail')" \
	  scripts/run_bench.sh

# The all-lanes case, dense at every plane of the window, misses the goal in revision C too
lanes-c:
	$(c_bench) BENCH_BUILD=$(BENCH_DIR)/lanes_c BENCH_RUNS=+test=lanes scripts/run_bench.sh

# The workload run (with its burst, stall, dense and tail parts) and the exact runs at each coder count
coders-c:
	@status=0; \
	for count in 2 3 4; do \
	  echo "NUM_CODERS=$$count"; \
	  NUM_CODERS=$$count $(c_bench) BENCH_BUILD=$(BENCH_DIR)/coders_c$$count \
	    BENCH_RUNS="$$(printf '+test=workload\n+test=edges\n+test=coders')" scripts/run_bench.sh || status=1; \
	done; \
	exit $$status

# Each bad input, a patch on top of C's patches, must make revision C's bench report its own miss. An
# entry names the patch, the run and the miss.
C_BAD_PATCHES := early_drop_after_lengths:tail:dropped.after.its.lengths_ready \
  early_drop_not_reported:dense:dropped.0,.but.the.queue.s.drop \
  early_drop_coarsest:workload:segment.does.not.match:.block.80.*expected.plane.2 \
  early_drop_limit_40:dense:stall.request.with.no.kept.half \
  early_drop_request_kept:workload:stall.request.with.no.kept.half \
  framing_first_beat_held:framing:FRAMING_ERRORS.50.cycles.after.coef_last.on.the.first.beat \
  ring_reply_drop_kept:reset_ring:no.reply.to.a.read.of.MD_ADDR \
  stall_withdrawn_at_start:workload:stall.request.withdrawn.while.a.half.is.kept \
  header_used_kept:framing:header.of.precinct.22..22: \
  header_used_kept:reset_clk:header.of.precinct.16..16:

bench-cases-c:
	@for entry in $(C_BAD_PATCHES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; \
	  echo "tests/cases/$$name.patch"; \
	  BENCH_DESIGN=design_c.json BENCH_PATCH="$(C_PATCHES) tests/cases/$$name.patch" BENCH_BUILD=$(BENCH_DIR)/$$name \
	    BENCH_RUNS=+test=$${rest%%:*} scripts/run_bench.sh | grep "^MISS .*$${rest#*:}" | head -3 \
	    | grep . || { echo "$$name: no such miss"; exit 1; }; \
	done
