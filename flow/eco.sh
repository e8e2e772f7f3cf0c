#!/usr/bin/env bash
# Timing ECO sessions, one for each mode, each adding to the swaps of the last
set -euo pipefail
openroad="$1"
env FLOW_ECO_MODE=full_span FLOW_ECO_FIRST=1 $openroad flow/eco.tcl
env FLOW_ECO_MODE=alt_rate $openroad flow/eco.tcl
env FLOW_ECO_MODE=scan_shift $openroad flow/eco.tcl
rm -f "$FLOW_BUILD/eco.spef"
