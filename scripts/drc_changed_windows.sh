#!/usr/bin/env bash
# DRC of the windows that hold a changed wire of a metal-only change: the windows of the level's
# whole sign-off run first, then sign-off's DRC alone with further seeds, each in a folder of its
# own, until every such window has been checked. Every run's DRC must pass.
# Usage: drc_changed_windows.sh CONFIG LEVEL_DIR SIGNOFF_DIR STEP THREADS SEED...
set -u
config=$1
level_dir=$2
signoff_dir=$3
step=$4
threads=$5
shift 5
python=${PYTHON_EXE:-python3}

windows=$level_dir/reports/changed_windows.txt
python3 scripts/changed_windows.py --def "$level_dir/6_final.def" --changed "$level_dir/changed_nets.txt" --step "$step" \
    > "$windows" || { cat "$windows"; exit 1; }
cat "$windows"

# A run counts only if its DRC passed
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
        flock /tmp/signoff.lock signoff run "signoff/$config.toml" --only drc --seed "$seed" -j "$threads" --out "$out" > "$out.log" 2>&1
        tail -n 4 "$out.log"
        drc_passed "$out" || { echo "DRC of seed $seed did not pass"; exit 1; }
        runs+=("$out/drc")
    fi
    if [ ${#runs[@]} -gt 0 ] && "$python" scripts/drc_windows.py --step "$step" --wanted "$windows" "${runs[@]}" \
            > "$level_dir/reports/changed_windows_checked.txt" 2>&1; then
        cat "$level_dir/reports/changed_windows_checked.txt"
        exit 0
    fi
done
cat "$level_dir/reports/changed_windows_checked.txt"
echo "FAIL changed windows: not every window with a changed wire was checked by seeds $*"
exit 1
