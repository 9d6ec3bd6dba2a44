#!/usr/bin/env bash
# ==========================================================================
# flat_runs_fault.sh : sign-off runs that the flat timing must refuse
# ==========================================================================
# Usage: flat_runs_fault.sh OUT "CHECK"
#
# Builds a small layout folder and a whole sign-off run of ebro_lane on
# it under OUT, then copies of that run with one fault each. CHECK (the
# flat-runs command, flow/flat_runs.py) must take the good run and refuse
# every copy with the reason named here, or this case fails.

set -uo pipefail
out=$1
check=$2

rm -rf "$out"
mkdir -p "$out/pnr/ebro_lane" "$out/good/layout" "$out/good/parasitics"
echo "DESIGN ebro_lane ;" > "$out/pnr/ebro_lane/final.def"
sum=$(sha256sum "$out/pnr/ebro_lane/final.def" | cut -d' ' -f1)
cat > "$out/good/report.json" <<JSON
{"name": "ebro_lane", "verdict": "PASS", "release": false, "not_run": [],
 "inputs": {"build/pnr/ebro_lane/final.def": "$sum"}}
JSON
echo "module ebro_lane (); endmodule" > "$out/good/layout/final.v"
for corner in SS FF; do
  echo "*SPEF \"IEEE 1481-1998\"" > "$out/good/parasitics/$corner.spef"
done

copy() {
  cp -r "$out/good" "$out/$1"
}

copy partial
sed -i 's/"not_run": \[\]/"not_run": ["drc"]/' "$out/partial/report.json"
copy stale
sed -i "s/$sum/$(echo "$sum" | tr 0-9a-f 1-9a-f0)/" "$out/stale/report.json"
copy corner
rm "$out/corner/parasitics/FF.spef"
copy other
sed -i 's/"name": "ebro_lane"/"name": "ebro_chase"/' "$out/other/report.json"
copy netlist
: > "$out/netlist/layout/final.v"

status=0
run_check() {
  $check --pnr-root "$out/pnr" --corners "SS FF" "ebro_lane=$out/$1" > "$out/$1.log" 2>&1
}

if ! run_check good; then
  echo "flat_runs_fault: the good run was refused"; cat "$out/good.log"; status=1
fi

for case in "absent:sign-off report .* cannot be read" \
            "partial:is not a whole run, it left out \['drc'\]" \
            "stale:was signed off on another layout" \
            "corner:parasitics/FF.spef is missing or empty" \
            "other:is the run of ebro_chase" \
            "netlist:layout/final.v is missing or empty"; do
  name=${case%%:*}
  reason=${case#*:}
  if run_check "$name"; then
    echo "flat_runs_fault: the $name run passed"; status=1
  elif ! grep -q "^flat runs: FAIL ebro_lane: .*$reason" "$out/$name.log"; then
    echo "flat_runs_fault: the $name run was refused for another reason"; cat "$out/$name.log"; status=1
  else
    grep -h "^flat runs: FAIL" "$out/$name.log"
  fi
done

[ $status = 0 ] && echo "flat_runs_fault: the good run taken, 6 bad runs refused"
exit $status
