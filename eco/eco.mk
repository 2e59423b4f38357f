# Release 1.1: STATUS error bits cleared by a write of one, as an ECO on
# release 1.0's final database. The patches in eco/ go onto a copy of the
# sources in build/eco/src, whose own flow synthesises the patched RTL for
# equivalence and finishes the ECO database into the views.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO_SRC)/build/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIES := rtl model tb flow constraints scripts signoff Makefile design.json eco
ECO_INPUTS := $(sort $(shell find rtl model tb flow constraints scripts signoff eco -type f)) Makefile design.json
ECO_LOGS := $(ECO)/logs
ECO_MAKE := $(MAKE) -C $(ECO_SRC) NUM_THREADS=$(NUM_THREADS) TABLE_DEPTH=$(TABLE_DEPTH)

.PHONY: eco-signoff eco-sources eco-synth eco-netlist eco-route eco-final eco-views eco-test eco-signoff-run eco-ir-maps \
        eco-own-checks eco-update-views

# Patched copy of the sources
# Its build folder is kept, so the copy's flow reruns only what changed.
$(ECO)/src.inputs: $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO)/src.inputs
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIES))
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# The patched design as sign-off reads it, from the project's root
$(ECO)/design.json: $(ECO_SRC)/design.json
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; \
	  d["flow"]["config"] = p + d["flow"]["config"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC) $@

eco-sources: $(ECO)/design.json

# Patched RTL synthesised by the copy's own flow, for equivalence
eco-synth: eco-sources
	$(ECO_MAKE) synth

# Netlist ECO, placement of the new cells and scan stitching
$(ECO)/netlist.inputs: $(BUILD)/10_final.odb $(BUILD)/7_scan_chains.txt flow/config.tcl eco/status_clear.tcl FORCE
	$(stamp)

$(ECO)/1_netlist.odb $(ECO)/eco_nets.txt $(ECO)/7_scan_chains.txt &: $(ECO)/netlist.inputs
	@mkdir -p $(ECO_LOGS)
	$(OPENROAD) -log $(ECO_LOGS)/1_netlist.log eco/status_clear.tcl

eco-netlist: $(ECO)/1_netlist.odb

# Route of the touched nets, with every other wire held as fixed wiring
# An attempt that stops on a pin without access point (DRT-1231) is
# followed by another with that pin's net routed too, and one that leaves
# markers on the new wires by another with those spots blocked. When the
# router can't keep out of a blocked spot, or after the last attempt, the
# latest spliced route stands and its markers are left to sign-off's
# routing check.
ROUTE_ATTEMPTS := 8

# The route runs on 8 threads whatever NUM_THREADS is, so that it repeats
# the route from which the committed release 1.1 abstracts were made; the
# router is known to repeat only at a fixed thread count.
ROUTE_OPENROAD := NUM_THREADS=8 openroad -exit -no_init -threads 8

$(ECO)/route.inputs: $(ECO)/1_netlist.odb $(ECO)/eco_nets.txt flow/config.tcl eco/route_hold.tcl eco/route_touched.tcl \
                     eco/route_splice.tcl eco/route_check.tcl FORCE
	$(stamp)

$(ECO)/2_route.odb: $(ECO)/route.inputs
	@mkdir -p $(ECO_LOGS)
	rm -f $@ $(ECO)/route_access_pins.txt $(ECO)/route_blocked.txt $(ECO_LOGS)/2_route_*
	for attempt in $$(seq $(ROUTE_ATTEMPTS)); do \
	  log=$(ECO_LOGS)/2_route_touched_$$attempt.log; \
	  $(ROUTE_OPENROAD) -log $(ECO_LOGS)/2_route_hold_$$attempt.log eco/route_hold.tcl || { rm -f $@; exit 1; }; \
	  if ! $(ROUTE_OPENROAD) -log $$log eco/route_touched.tcl; then \
	    if test -f $@ && grep -q obstruction $(ECO)/route_drc.rpt; then \
	      echo "route: attempt $$attempt could not keep out of the blocked spots, the one before it stands"; break; \
	    fi; \
	    grep -q 'DRT-1231' $$log || { rm -f $@; exit 1; }; \
	    grep 'DRT-1231' $$log | sed 's/.*Pin \([^ ]*\) does not.*/\1/' >> $(ECO)/route_access_pins.txt; \
	    continue; \
	  fi; \
	  $(ROUTE_OPENROAD) -log $(ECO_LOGS)/2_route_splice_$$attempt.log eco/route_splice.tcl || { rm -f $@; exit 1; }; \
	  $(ROUTE_OPENROAD) -log $(ECO_LOGS)/2_route_check_$$attempt.log eco/route_check.tcl || { rm -f $@; exit 1; }; \
	  test -s $(ECO)/route_markers.txt || { rm -f $(ECO)/route_held.def; exit 0; }; \
	done; \
	test -f $@ || { echo "route: no attempt reached the splice"; exit 1; }; \
	rm -f $(ECO)/route_held.def; \
	echo "route: $$(wc -l < $(ECO)/route_markers.txt) markers left, listed in route_markers.txt"

$(ECO)/2_route.spef: $(ECO)/2_route.odb eco/extract.tcl
	@mkdir -p $(ECO_LOGS)
	$(OPENROAD) -log $(ECO_LOGS)/2_extract.log eco/extract.tcl

eco-route: $(ECO)/2_route.odb

# Timing at every corner, then the database that the copy's finishing stage reads
$(ECO)/timing.inputs: $(ECO)/2_route.odb $(ECO)/2_route.spef flow/config.tcl eco/timing.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(ECO_FLOW)/9_swap.odb: $(ECO)/timing.inputs
	@mkdir -p $(ECO_LOGS)
	$(OPENROAD) -log $(ECO_LOGS)/3_timing.log eco/timing.tcl

# Fill, netlist, GDS, SPEF, SDC and the views, by the copy's own rules
# Its earlier stages are not built there: -o takes the ECO's databases as
# they are.
ECO_GIVEN := -o build/flow/9_swap.odb -o build/flow/7_scan_chains.txt

$(ECO_FLOW)/7_scan_chains.txt: $(ECO)/7_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco-final: eco-sources $(ECO_FLOW)/9_swap.odb $(ECO_FLOW)/7_scan_chains.txt
	$(ECO_MAKE) $(ECO_GIVEN) final

eco-views: eco-final
	$(ECO_MAKE) $(ECO_GIVEN) views

# Committed abstracts of release 1.1, beside those of release 1.0
ECO_VIEWS := views/release-1.1

eco-update-views: eco-views
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/views/mdu.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW)/views/mdu_$(corner).lib) $(ECO_VIEWS)/

# Function sign-off of the patched RTL and bench, as CI runs it
eco-test: eco-sources $(MACRO_POWER_LIB)
	signoff run eco/mdu_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_test

# Whole sign-off of release 1.1, after release 1.0's in make signoff
eco-signoff:
	$(MAKE) -k eco-signoff-run eco-ir-maps eco-own-checks

eco-signoff-run: eco-synth eco-views $(MACRO_POWER_LIB) check-bumps
	signoff run eco/mdu_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/mdu_eco

eco-ir-maps:
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --csv build/signoff/mdu_eco/ir/$$net.voltage.csv --output runs/eco_ir_$$net.png || exit 1; \
	done

# Our own checks on the ECO database, by the copy's rules
# The copy's bump check reads sign-off's IR run of release 1.1. The clock
# report is called directly: clock-report-final runs a make of its own,
# which doesn't get the -o options and would rebuild the copy's flow.
ECO_FINAL_GIVEN := $(ECO_GIVEN) -o build/flow/10_final.odb -o build/flow/10_final.v -o build/flow/10_final.spef \
                   -o build/flow/10_final.gds

eco-own-checks: eco-views
	@mkdir -p $(ECO_SRC)/build/signoff
	ln -sfn $(abspath build/signoff/mdu_eco) $(ECO_SRC)/build/signoff/mdu
	$(ECO_MAKE) -k $(ECO_FINAL_GIVEN) CLOCK_ODB=build/flow/10_final.odb CLOCK_SPEF=build/flow/10_final.spef \
	  scan-shift scan-shift-broken four-state-rtl four-state four-state-broken cell-report cell-report-bad \
	  clock-report clock-report-bad check-abstract check-abstract-bad check-lef-pins check-lef-pins-bad \
	  bump-currents bump-currents-bad
