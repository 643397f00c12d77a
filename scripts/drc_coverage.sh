#!/usr/bin/env bash
# DRC coverage of a routed level: the windows of its whole sign-off run, then sign-off's DRC alone
# with further seeds, each in a folder of its own, until the share of the level's windows that some
# run has checked reaches the goal. Every run's DRC must pass; the goal not reached fails.
# Usage: drc_coverage.sh CONFIG DEF SIGNOFF_DIR STEP THREADS GOAL SEED...
set -u
config=$1
def=$2
signoff_dir=$3
step=$4
threads=$5
goal=$6
shift 6
python=${PYTHON_EXE:-python3}
report=$signoff_dir/$config.drc_coverage.txt

drc_passed() {
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["drc"]["status"] != "pass")' "$1/report.json"
}

runs=()
if [ -d "$signoff_dir/$config.full/drc" ]; then
    drc_passed "$signoff_dir/$config.full" || { echo "the whole run's DRC did not pass"; exit 1; }
    runs+=("$signoff_dir/$config.full/drc")
fi
for seed in "" "$@"; do
    if [ -n "$seed" ]; then
        out=$signoff_dir/$config.drc$seed
        if [ ! -f "$out/report.json" ]; then
            flock /tmp/signoff.lock signoff run "signoff/$config.toml" --only drc --seed "$seed" -j "$threads" --out "$out" \
                > "$out.log" 2>&1
        fi
        tail -n 2 "$out.log"
        drc_passed "$out" || { echo "DRC of seed $seed did not pass"; exit 1; }
        runs+=("$out/drc")
    fi
    [ ${#runs[@]} -gt 0 ] || continue
    "$python" scripts/drc_windows.py --step "$step" --def "$def" "${runs[@]}" > "$report" 2>&1 \
        || { cat "$report"; exit 1; }
    unchecked=$(sed -n 's/^unchecked windows: \([0-9]*\) of \([0-9]*\)$/\1 \2/p' "$report")
    [ -n "$unchecked" ] || { cat "$report"; echo "FAIL coverage: no window count in the report"; exit 1; }
    read -r missing total <<< "$unchecked"
    checked=$((total - missing))
    echo "after ${#runs[@]} runs: $checked of $total windows checked"
    if awk -v checked=$checked -v total=$total -v goal=$goal 'BEGIN { exit !(checked >= goal * total) }'; then
        grep -v "^unchecked window " "$report"
        echo "PASS coverage: $checked of $total windows checked in ${#runs[@]} runs, goal $goal"
        exit 0
    fi
done
grep -v "^unchecked window " "$report"
echo "FAIL coverage: $checked of $total windows checked in ${#runs[@]} runs, goal $goal"
exit 1
