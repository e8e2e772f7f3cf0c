#!/usr/bin/env bash
# Timing ECO sessions: the macro lead trim, then one session for each mode
# at each corner, each adding to the swaps of the last. The slow sessions
# list the setup-critical cells that the fast ones leave alone.
set -euo pipefail
openroad="$1"
rm -f "$FLOW_BUILD/eco_setup_critical.txt"

# Sequential views whose clock gates pass the clock when held open
mkdir -p "$FLOW_BUILD/lib_views"
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_{SS,FF}_nldm_220123.lib; do
    python3 scripts/lib_views/icg_open.py "$lib" "$FLOW_BUILD/lib_views/$(basename "$lib")"
done

# The macro lead trim extracts the routed database and opens the list of
# swaps.
rm -f "$FLOW_BUILD/eco_swaps.txt" "$FLOW_BUILD/eco.spef"
$openroad flow/eco_lead.tcl
for mode in full_span alt_rate scan_shift; do
    env FLOW_ECO_MODE=$mode FLOW_ECO_CORNER=slow $openroad flow/eco.tcl
done
for mode in full_span alt_rate scan_shift; do
    env FLOW_ECO_MODE=$mode FLOW_ECO_CORNER=fast $openroad flow/eco.tcl
done
# Every mode at every corner is timed again with all the swaps in place,
# and a miss stops the stage.
for corner in slow fast; do
    for mode in full_span alt_rate scan_shift; do
        env FLOW_ECO_MODE=$mode FLOW_ECO_CORNER=$corner FLOW_ECO_CHECK=1 $openroad flow/eco.tcl
    done
done
rm -f "$FLOW_BUILD/eco.spef" "$FLOW_BUILD/eco_setup_critical.txt"
