# Back end after placement: scan chains, clock tree, routing, finishing and views

SCAN_NETLIST ?= $(BUILD)/10_final.v
CLOCK_ODB ?= $(BUILD)/7_cts.odb
CLOCK_CORNERS := slow typical fast
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist
VIEWS := $(BUILD)/views
MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/mdu_$(mode).sdc)

.PHONY: scan cts grt route eco swap shift patch final views scan-shift scan-shift-broken clock-report clock-report-bad clock-report-final \
        cell-report cell-report-bad four-state-rtl four-state four-state-broken routed-picture ir-maps check-bumps update-bumps \
        signoff signoff-run own-checks update-views \
        check-abstract check-abstract-bad check-lef-pins check-lef-pins-bad bump-currents bump-currents-bad input-hold-report

scan: $(BUILD)/6_scan.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
swap: $(BUILD)/9_swap.odb
shift: $(BUILD)/9_shift.odb
patch: $(BUILD)/9_patch.odb
final: $(BUILD)/10_final.odb
views: $(VIEWS)/mdu.lef $(VIEWS)/mdu.v $(VIEWS)/mdu_physical.v $(MODE_SDCS) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdu_$(corner).lib $(VIEWS)/mdu_$(corner).spef)

# Scan chains
$(BUILD)/6_scan.inputs: $(BUILD)/5_dpl.odb flow/config.tcl flow/scan_stitch.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/6_scan.odb $(BUILD)/6_scan.v $(BUILD)/scan_chains.txt &: $(BUILD)/6_scan.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_scan.log flow/scan_stitch.tcl

# Clock tree
$(BUILD)/7_cts.inputs: $(BUILD)/6_scan.odb flow/config.tcl flow/cts.tcl flow/scan_reorder.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/7_cts.odb $(BUILD)/7_scan_chains.txt &: $(BUILD)/7_cts.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/7_cts.log flow/cts.tcl

# Global route with two repair rounds
$(BUILD)/8_grt.inputs: $(BUILD)/7_cts.odb flow/config.tcl flow/global_route.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/8_grt.odb: $(BUILD)/8_grt.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/8_grt.log flow/global_route.tcl

# Detailed route
$(BUILD)/9_route.inputs: $(BUILD)/8_grt.odb flow/config.tcl flow/detail_route.tcl FORCE
	$(stamp)

$(BUILD)/9_route.odb: $(BUILD)/9_route.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/9_route.log flow/detail_route.tcl

# Parasitics of the routed databases
# They are stamped by content, since a SPEF carries the date of its extraction.
$(BUILD)/9_route_extract.inputs: $(BUILD)/9_route.odb flow/extract.tcl FORCE
	$(stamp)

$(BUILD)/9_route.spef: $(BUILD)/9_route_extract.inputs
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=9_route $(OPENROAD) -log $(LOGS)/9_extract.log flow/extract.tcl

$(BUILD)/9_eco_extract.inputs: $(BUILD)/9_eco.odb flow/extract.tcl FORCE
	$(stamp)

$(BUILD)/9_eco.spef: $(BUILD)/9_eco_extract.inputs
	@mkdir -p $(LOGS)
	EXTRACT_STAGE=9_eco $(OPENROAD) -log $(LOGS)/9_eco_extract.log flow/extract.tcl

# Timing ECO with buffers on the extracted routed database, routed again
$(BUILD)/9_eco.inputs: $(BUILD)/9_route.odb $(BUILD)/9_route.spef flow/config.tcl flow/eco.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/9_eco.log flow/eco.tcl

# Threshold voltage swaps on the second route's extraction
# flow/eco_swap.tcl writes the swaps, and flow/eco_apply.tcl applies them to
# the rerouted database in a session of its own.
$(BUILD)/9_swap.inputs: $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef flow/config.tcl flow/eco_swap.tcl flow/vt_fix.tcl flow/eco_apply.tcl \
    $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/9_swap.odb: $(BUILD)/9_swap.inputs
	@mkdir -p $(LOGS)
	rm -f $(BUILD)/9_swaps.txt
	$(OPENROAD) -log $(LOGS)/9_swap.log flow/eco_swap.tcl
	$(OPENROAD) -log $(LOGS)/9_swap_apply.log flow/eco_apply.tcl

# Scan shift hold by threshold voltage swaps on the swapped database
# flow/shift_hold.tcl writes the swaps in shift mode at the fast corner,
# flow/eco_apply.tcl applies them, and flow/shift_check.tcl stops the stage
# if the flow mode, at the three corners, or the shift mode, at each corner
# alone, lost slack. The four checks run side by side.
$(BUILD)/9_shift.inputs: $(BUILD)/9_swap.odb $(BUILD)/9_eco.spef flow/config.tcl flow/shift_hold.tcl flow/vt_fix.tcl \
    flow/eco_apply.tcl flow/shift_check.tcl $(FLOW_SDC) constraints/mdu_shift.sdc FORCE
	$(stamp)

$(BUILD)/9_shift.odb: $(BUILD)/9_shift.inputs
	@mkdir -p $(LOGS)
	rm -f $(BUILD)/9_shift_swaps.txt
	$(OPENROAD) -log $(LOGS)/9_shift.log flow/shift_hold.tcl
	APPLY_STAGE=shift $(OPENROAD) -log $(LOGS)/9_shift_apply.log flow/eco_apply.tcl
	pids=; \
	CHECK_MODE=flow $(OPENROAD) -log $(LOGS)/9_shift_check_flow.log flow/shift_check.tcl > /dev/null 2>&1 & pids="$$pids $$!"; \
	for corner in slow typical fast; do \
	  CHECK_MODE=shift CHECK_CORNERS=$$corner $(OPENROAD) -log $(LOGS)/9_shift_check_shift_$$corner.log \
	    flow/shift_check.tcl > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^shift check' $(LOGS)/9_shift_check_*.log; \
	if [ $$status -ne 0 ]; then grep -h 'shift check:.*lost slack\|ERROR\|Error' $(LOGS)/9_shift_check_*.log; fi; \
	exit $$status

# Hold buffers on the swapped database, routed again with every other wire kept
# A trial stage that finishing does not read (runs/hold_patch.rst): the
# router reworks the whole die and did not converge. A stop on DRT-1231 (a
# pin of an untouched net left without an access point by the kept wires)
# lists that pin, and the stage runs again with its net taken up too.
$(BUILD)/9_patch.inputs: $(BUILD)/9_swap.odb $(BUILD)/9_eco.spef flow/config.tcl flow/eco_patch.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/9_patch.odb: $(BUILD)/9_patch.inputs
	@mkdir -p $(LOGS)
	rm -f $@
	touch $(BUILD)/9_patch_access_pins.txt
	for attempt in 1 2 3 4; do \
	  if $(OPENROAD) -log $(LOGS)/9_patch_$$attempt.log flow/eco_patch.tcl; then exit 0; fi; \
	  grep -q 'DRT-1231' $(LOGS)/9_patch_$$attempt.log || exit 1; \
	  grep 'DRT-1231' $(LOGS)/9_patch_$$attempt.log | grep -o '[^ ]*/[^ ]*' | tr -d "'\"" \
	    > $(BUILD)/9_patch_access_new.txt; \
	  if grep -qxFf $(BUILD)/9_patch_access_pins.txt $(BUILD)/9_patch_access_new.txt; then \
	    echo "patch: DRT-1231 again on a pin already listed"; exit 1; \
	  fi; \
	  cat $(BUILD)/9_patch_access_new.txt >> $(BUILD)/9_patch_access_pins.txt; \
	done; exit 1

# Fill, netlist, DEF, GDS, SDC, SPEF and the abstract
$(BUILD)/10_final.inputs: $(BUILD)/9_shift.odb flow/config.tcl flow/finish.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/10_final.odb $(BUILD)/10_final.v $(BUILD)/10_final.gds $(BUILD)/10_final.spef $(BUILD)/10_views.sdc &: \
    $(BUILD)/10_final.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/10_final.log flow/finish.tcl

# Views
# Each group of views depends on a stamp of its inputs, as the stages do.
$(VIEWS)/layout.inputs: $(BUILD)/10_final.odb flow/config.tcl flow/views_layout.tcl FORCE
	$(stamp)

$(VIEWS)/mdu.lef $(VIEWS)/mdu.v $(VIEWS)/mdu_physical.v &: $(VIEWS)/layout.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/views_layout.log flow/views_layout.tcl

$(VIEWS)/sdc.inputs: $(BUILD)/10_final.odb $(BUILD)/10_final.spef flow/config.tcl flow/views_sdc.tcl \
                     $(foreach mode,$(VIEW_MODES),constraints/mdu_$(mode).sdc) constraints/mdu_timing.tcl FORCE
	$(stamp)

$(MODE_SDCS): $(VIEWS)/mdu_%.sdc: $(VIEWS)/sdc.inputs
	@mkdir -p $(LOGS)
	VIEW_MODE=$* $(OPENROAD) -log $(LOGS)/views_sdc_$*.log flow/views_sdc.tcl

# write_timing_model counts a port's driving cell and load into every arc,
# so the models are written from the functional SDC without them.
$(VIEWS)/func_model.sdc: $(VIEWS)/mdu_func.sdc
	grep -q '^set_driving_cell' $<
	grep -q '^set_load' $<
	grep -v -e '^set_driving_cell' -e '^set_load' $< > $@
	! grep -q -e set_driving_cell -e set_load $@

# Timing models, one session a corner
$(VIEWS)/timing.inputs: $(BUILD)/10_final.odb $(BUILD)/10_final.spef flow/config.tcl flow/views.tcl FORCE
	$(stamp)

$(VIEWS)/mdu_%.lib: $(VIEWS)/timing.inputs $(VIEWS)/func_model.sdc
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl
	sed -i '1i /* generated by make views from build/flow/10_final.odb and 10_final.spef, $* corner, func mode (flow/views.tcl) */' $@

# The kit has one RC deck, so one extraction serves every corner.
$(VIEWS)/mdu_%.spef: $(BUILD)/10_final.spef
	@mkdir -p $(@D)
	ln -f $< $@

# Committed abstracts, which sign-off compares with the ones just built
update-views: $(VIEWS)/mdu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdu_$(corner).lib)
	@mkdir -p views
	cp $^ views/

# Scan shift through every chain, and once through a broken copy that must fail
scan-shift: $(SCAN_NETLIST) $(BUILD)/7_scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/7_scan_chains.txt --work $(BUILD)/scan_shift

scan-shift-broken: $(SCAN_NETLIST) $(BUILD)/7_scan_chains.txt
	python3 scripts/scan_shift.py --broken --netlist $(SCAN_NETLIST) --chains $(BUILD)/7_scan_chains.txt \
	  --work $(BUILD)/scan_shift_broken

# Insertion delay, skew and clock slew at each corner
# Every corner is reported before a failure is returned.
clock-report: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) -log $(LOGS)/clock_$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Four-state run after reset on the RTL and the final netlist, and on copies with one reset removed
four-state-rtl:
	python3 scripts/four_state.py
	python3 scripts/four_state.py --broken

four-state: $(SCAN_NETLIST)
	python3 scripts/four_state.py --netlist $(SCAN_NETLIST)

four-state-broken: $(SCAN_NETLIST)
	python3 scripts/four_state.py --netlist $(SCAN_NETLIST) --broken

# Pictures of the routed layout and of the drop on each rail
routed-picture: runs/routed.png

runs/routed.png: $(BUILD)/10_final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --output $@

ir-maps:
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --csv build/signoff/mdu/ir/$$net.voltage.csv --output runs/ir_$$net.png || exit 1; \
	done

# The clock report on a tree spoiled in memory, which must fail
clock-report-bad: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	if CLOCK_SPOIL=1 CLOCK_CORNER=typical CLOCK_ODB=$(CLOCK_ODB) \
	    $(OPENROAD) -log $(LOGS)/clock_bad.log scripts/clock_report.tcl; then \
	  echo "clock report passed a spoiled tree"; exit 1; \
	else \
	  echo "clock report failed the spoiled tree, as it must"; \
	fi

# Insertion delay, skew and clock slew of the final tree on its extracted parasitics
clock-report-final: $(BUILD)/10_final.odb $(BUILD)/10_final.spef
	$(MAKE) clock-report CLOCK_ODB=$(BUILD)/10_final.odb CLOCK_SPEF=$(BUILD)/10_final.spef

# Cell mix, utilisation and density, and once on a copy spoiled in memory that must fail
# Hold buffers on input paths and the clock arrival of the registers that
# capture inputs, on the global-route database (a report, not a check)
input-hold-report: $(BUILD)/8_grt.odb
	@mkdir -p $(LOGS)
	INPUT_HOLD_DB=$< $(OPENROAD) -log $(LOGS)/input_hold_report.log scripts/input_hold_report.tcl

cell-report: $(BUILD)/10_final.odb
	@mkdir -p $(LOGS)
	CELL_ODB=$< $(OPENROAD) -log $(LOGS)/cell_report.log scripts/cell_report.tcl

cell-report-bad: $(BUILD)/10_final.odb
	@mkdir -p $(LOGS)
	if CELL_REPORT_SPOIL=1 CELL_ODB=$< $(OPENROAD) -log $(LOGS)/cell_report_bad.log scripts/cell_report.tcl; then \
	  echo "cell report passed a spoiled database"; exit 1; \
	else \
	  echo "cell report failed the spoiled database, as it must"; \
	fi

# Liberty abstract against the flat timing at each corner, and once on a spoiled copy that must fail
ABSTRACT_CHECK := $(BUILD)/abstract_check

$(ABSTRACT_CHECK)/flat_%.txt: $(VIEWS)/timing.inputs $(VIEWS)/func_model.sdc scripts/port_slack.tcl
	@mkdir -p $(LOGS) $(ABSTRACT_CHECK)
	ABSTRACT_CORNER=$* $(OPENROAD) -log $(LOGS)/port_slack_$*.log scripts/port_slack.tcl

# Every corner is checked before a failure is returned.
check-abstract: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mdu_$(corner).lib $(ABSTRACT_CHECK)/flat_$(corner).txt)
	status=0; for corner in $(VIEW_CORNERS); do \
	  ABSTRACT_CORNER=$$corner sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	done; exit $$status

# A failure counts only if it names the spoiled port.
check-abstract-bad: $(VIEWS)/mdu_typical.lib $(ABSTRACT_CHECK)/flat_typical.txt
	@mkdir -p $(LOGS)
	if ABSTRACT_SPOIL=1 ABSTRACT_CORNER=typical sta -no_splash -exit scripts/check_abstract.tcl \
	    > $(LOGS)/check_abstract_bad.log 2>&1; then \
	  cat $(LOGS)/check_abstract_bad.log; echo "abstract check passed a spoiled abstract"; exit 1; \
	elif grep -q "spoiled port .* caught" $(LOGS)/check_abstract_bad.log; then \
	  cat $(LOGS)/check_abstract_bad.log; echo "abstract check failed the spoiled abstract, as it must"; \
	else \
	  cat $(LOGS)/check_abstract_bad.log; echo "abstract check failed, but not on the spoiled port"; exit 1; \
	fi

# LEF pins against the floorplan's edges and layers, and once on a spoiled copy that must fail
check-lef-pins: $(VIEWS)/mdu.lef $(VIEWS)/mdu.v
	python3 scripts/check_lef_pins.py --lef $(VIEWS)/mdu.lef --netlist $(VIEWS)/mdu.v

check-lef-pins-bad: $(VIEWS)/mdu.lef $(VIEWS)/mdu.v
	@mkdir -p $(LOGS)
	if python3 scripts/check_lef_pins.py --lef $(VIEWS)/mdu.lef --netlist $(VIEWS)/mdu.v \
	    --spoil $(BUILD)/lef_check/mdu_spoiled.lef > $(LOGS)/check_lef_pins_bad.log 2>&1; then \
	  cat $(LOGS)/check_lef_pins_bad.log; echo "lef pin check passed a spoiled abstract"; exit 1; \
	elif grep -q "spoiled pin .* caught" $(LOGS)/check_lef_pins_bad.log; then \
	  cat $(LOGS)/check_lef_pins_bad.log; echo "lef pin check failed the spoiled abstract, as it must"; \
	else \
	  cat $(LOGS)/check_lef_pins_bad.log; echo "lef pin check failed, but not on the spoiled pin"; exit 1; \
	fi

# Current through each bump, from sign-off's IR run
# The sources of each rail must sum to its power over the supply voltage.
# The spoiled run takes each source square as 1.6 um wide instead of 2, and
# must fail on that balance.
bump-currents:
	@mkdir -p $(LOGS)
	python3 scripts/bump_currents.py --ir build/signoff/mdu/ir --bumps signoff/mdu.bumps.toml | tee $(LOGS)/bump_currents.log

bump-currents-bad:
	@mkdir -p $(LOGS)
	@if python3 scripts/bump_currents.py --ir build/signoff/mdu/ir --bumps signoff/mdu.bumps.toml --source-half-um 0.8 \
	    > $(LOGS)/bump_currents_bad.log 2>&1; then \
	  cat $(LOGS)/bump_currents_bad.log; echo "bump currents passed spoiled source squares"; exit 1; \
	elif grep -q "sources sum to .* but the rail draws" $(LOGS)/bump_currents_bad.log; then \
	  cat $(LOGS)/bump_currents_bad.log; echo "bump currents failed the spoiled source squares on the balance, as they must"; \
	else \
	  cat $(LOGS)/bump_currents_bad.log; echo "bump currents failed, but not on the balance"; exit 1; \
	fi

# Supply sources at the bumps
# signoff/mdu.bumps.toml is committed, since sign-off reads it at every run,
# and must equal the one that the power grid stage writes.
BUMPS_TOML := build/signoff/mdu.bumps.toml

$(BUMPS_TOML): $(BUILD)/3_pdn.odb
	@mkdir -p $(@D)
	{ echo "# generated by make update-bumps from build/flow/bumps.toml, which flow/pdn.tcl writes"; \
	  echo "[power]"; grep '^sources\.' $(BUILD)/bumps.toml; } > $@

check-bumps: $(BUMPS_TOML)
	cmp $(BUMPS_TOML) signoff/mdu.bumps.toml

update-bumps: $(BUMPS_TOML)
	cp $(BUMPS_TOML) signoff/mdu.bumps.toml

# Whole sign-off
# Every check runs even when an earlier one fails, and make then fails.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) -k signoff-run ir-maps own-checks

signoff-run: $(BUILD)/10_final.odb $(BUILD)/10_final.gds views $(MACRO_POWER_LIB) check-bumps
	signoff run signoff/mdu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/mdu

own-checks: scan-shift scan-shift-broken four-state-rtl four-state four-state-broken cell-report cell-report-bad \
            clock-report-final clock-report-bad routed-picture check-abstract check-abstract-bad check-lef-pins \
            check-lef-pins-bad bump-currents bump-currents-bad
