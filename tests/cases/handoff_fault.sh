#!/usr/bin/env bash
# ==========================================================================
# handoff_fault.sh : lane hand-off with changed, missing and foreign files
# ==========================================================================
# Usage: handoff_fault.sh GOOD_ROOT BAD_ROOT PNR_ROOT SIGNOFF_ROOT
#
# The copies are hard links of the collected lane folder, so only the
# changed SDC and SPEF take space. The check must refuse each copy and name the
# file, or this case fails.

set -uo pipefail
good=$1
bad=$2
pnr=$3
signoff=$4

if [ ! -s "$good/ebro_lane/manifest.csv" ]; then
  echo "handoff_fault: $good/ebro_lane has no manifest, run make handoff first" >&2
  exit 1
fi

run_check() {
  python3 flow/handoff.py check --level ebro_lane --pnr-root "$pnr" \
    --signoff-root "$signoff" --out "$1" > "$1/check.log" 2>&1
}

# set_row COPY FILE FIELD=VALUE...: the good manifest, written into the copy
# with one file's fields changed ("sha256=" and "bytes=" take the copy's
# file as it now is)
set_row() {
  local copy=$1 file=$2
  shift 2
  rm "$copy/ebro_lane/manifest.csv"
  python3 - "$good/ebro_lane/manifest.csv" "$copy/ebro_lane" "$file" "$@" <<'PY'
import csv, hashlib, os, sys
good, folder, name = sys.argv[1:4]
with open(good, newline="") as handle:
    rows = list(csv.DictReader(handle))
path = os.path.join(folder, name)
for row in rows:
    if row["file"] != name:
        continue
    for change in sys.argv[4:]:
        field, value = change.split("=", 1)
        if field == "sha256" and not value:
            value = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if field == "bytes" and not value:
            value = str(os.path.getsize(path))
        row[field] = value
with open(os.path.join(folder, "manifest.csv"), "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
PY
}

# ---------------------------------------------------------------------------
# Changed SDC
# ---------------------------------------------------------------------------
rm -rf "$bad"
mkdir -p "$bad/changed" "$bad/missing" "$bad/spef" "$bad/foreign/layout"
cp -al "$good/ebro_lane" "$bad/changed/ebro_lane"
sdc=$bad/changed/ebro_lane/ebro_lane.func.sdc
cp --remove-destination "$good/ebro_lane/ebro_lane.func.sdc" "$sdc"
echo "set_max_fanout 20 [current_design]" >> "$sdc"

status=0
if run_check "$bad/changed"; then
  echo "handoff_fault: the changed SDC passed the check"
  status=1
fi
for reason in "differs from .*manifest.csv" \
              "differs from the constraints/ebro_lane.func.sdc that"; do
  grep -q "FAIL ebro_lane/ebro_lane.func.sdc $reason" "$bad/changed/check.log" \
    || { echo "handoff_fault: no failure for: $reason"; status=1; }
done

# ---------------------------------------------------------------------------
# Missing SPEF
# ---------------------------------------------------------------------------
cp -al "$good/ebro_lane" "$bad/missing/ebro_lane"
rm "$bad/missing/ebro_lane/ebro_lane_TT.spef"

if run_check "$bad/missing"; then
  echo "handoff_fault: the missing SPEF passed the check"
  status=1
fi
grep -q "FAIL ebro_lane/ebro_lane_TT.spef is missing" "$bad/missing/check.log" \
  || { echo "handoff_fault: no failure for the missing SPEF"; status=1; }

# ---------------------------------------------------------------------------
# SPEF other than the sign-off run's, with a manifest that agrees with it
# ---------------------------------------------------------------------------
# Only the comparison with the sign-off run's parasitics can refuse it.
cp -al "$good/ebro_lane" "$bad/spef/ebro_lane"
spef=$bad/spef/ebro_lane/ebro_lane_TT.spef
cp --remove-destination "$good/ebro_lane/ebro_lane_TT.spef" "$spef"
echo "// changed after the sign-off run" >> "$spef"
set_row "$bad/spef" ebro_lane_TT.spef sha256= bytes=

if run_check "$bad/spef"; then
  echo "handoff_fault: the changed SPEF passed the check"
  status=1
fi
grep -q "FAIL ebro_lane/ebro_lane_TT.spef differs from the sign-off parasitics" "$bad/spef/check.log" \
  || { echo "handoff_fault: no failure for the changed SPEF"; status=1; }
if grep -q "FAIL ebro_lane/ebro_lane_TT.spef differs from .*manifest.csv" "$bad/spef/check.log"; then
  echo "handoff_fault: the changed SPEF was refused on its manifest, not on the sign-off run"
  status=1
fi

# ---------------------------------------------------------------------------
# GDS of a layout that the sign-off run did not read
# ---------------------------------------------------------------------------
# The file is the same, byte for byte, but its manifest names another
# layout folder as its source, as a hand-off of mixed releases would.
cp -al "$good/ebro_lane" "$bad/foreign/ebro_lane"
ln "$good/ebro_lane/ebro_lane.gds" "$bad/foreign/layout/final.gds"
set_row "$bad/foreign" ebro_lane.gds "source=$(cd "$bad/foreign/layout" && pwd)/final.gds"

if run_check "$bad/foreign"; then
  echo "handoff_fault: the foreign GDS passed the check"
  status=1
fi
grep -q "FAIL ebro_lane/ebro_lane.gds: .*report.json did not read" "$bad/foreign/check.log" \
  || { echo "handoff_fault: no failure for the foreign GDS"; status=1; }

grep -h "FAIL ebro_lane" "$bad/changed/check.log" "$bad/missing/check.log" "$bad/spef/check.log" \
  "$bad/foreign/check.log"
[ $status -eq 0 ] && echo "handoff_fault: all four copies refused"
exit $status
