#!/usr/bin/env bash
# ==========================================================================
# flat_spef_fault.sh : partition SPEF cut to its first half of nets
# ==========================================================================
# Usage: flat_spef_fault.sh GOOD.spef BAD.spef
#
# The copy keeps the header, the name map and the ports, and ends cleanly
# before the middle *D_NET, so that it still reads. The flat timing run must
# then fail on the nets that the copy leaves out.

set -euo pipefail
good=$1
bad=$2

nets=$(grep -c '^\*D_NET' "$good")
if [ "$nets" -lt 2 ]; then
  echo "flat_spef_fault: $good holds $nets nets, too few to cut" >&2
  exit 1
fi
keep=$((nets / 2))

mkdir -p "$(dirname "$bad")"
awk -v keep="$keep" '/^\*D_NET/ { if (++seen > keep) exit } { print }' "$good" > "$bad"
echo "flat_spef_fault: $bad keeps $keep of $nets nets"
