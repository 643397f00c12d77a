# Deliberate test bug: flat timing is pointed at a slice netlist that does not exist, and must fail. Run by 'make flat-timing-fault'.
# usage: bash tests/faults/flat_timing_without_slice.sh MAKE_COMMAND...
missing=build/missing/vfpu_slice.v
log=$(mktemp)
if "$@" flat-timing FLAT_SLICE_NETLIST=$missing > "$log" 2>&1; then
    cat "$log"
    echo "flat timing passed without the slice netlist" >&2
    exit 1
fi
grep "cannot read SLICE_NETLIST: $missing" "$log" || { cat "$log"; echo "flat timing failed for another reason" >&2; exit 1; }
rm -f "$log"
echo "flat timing failed without the slice netlist, as it must"
