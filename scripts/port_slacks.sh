#!/bin/bash
# Worst slack of each board-facing port over the three corners of the func
# mode, read from the sign-off command's timing tables (timing/func/CORNER/
# sta.tsv under a sign-off output folder). Sign-off keeps the worst path
# into each register, so a port is listed for a check only where its own
# path is the worst one into that register.
#
# usage: scripts/port_slacks.sh SIGNOFF_OUT
# prints: port  check  slack  corner  pin  capturing edge  register pin
# Exits 1 if a corner's table is missing or holds no port path.
set -euo pipefail
dir=${1:?usage: scripts/port_slacks.sh SIGNOFF_OUT}
rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  table=$dir/timing/func/$corner/sta.tsv
  if [ ! -s "$table" ]; then echo "port_slacks: missing $table" >&2; exit 1; fi
  # Columns of a slack row: slack, max or min, check, 1 for an output
  # port, slack, endpoint, startpoint. A port is an endpoint or
  # startpoint without a pin separator.
  awk -F'\t' -v corner="${corner%%_*}" '
    $1 != "slack" { next }
    NF != 7 || $5 !~ /^-?[0-9.]+$/ { print "port_slacks: unparsed row: " $0 > "/dev/stderr"; bad = 1; exit }
    { port = ""; if ($4 == 1) port = $6; else if ($7 !~ /\//) port = $7 }
    port == "" { next }
    { group = port; sub(/\[.*/, "", group)
      register = ($4 == 1) ? $7 : $6; edge = "-"
      if (register ~ /_DFF_N/) edge = "falling"; else if (register ~ /_DFF_P/) edge = "rising"
      print group "\t" $2 " " $3 "\t" $5 "\t" corner "\t" port "\t" edge "\t" register; found++ }
    END { if (bad) exit 1; if (!found) { print "port_slacks: no port path at " corner > "/dev/stderr"; exit 1 } }' \
    "$table" >> "$rows"
done
sort -t$'\t' -k1,1 -k2,2 -k3,3g "$rows" | awk -F'\t' '!seen[$1 FS $2]++'
