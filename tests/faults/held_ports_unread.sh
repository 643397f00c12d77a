# Deliberate test bug: constraint files whose case analysis the flow's reader of held ports
# (flow/common/held_ports.tcl) cannot take, which it must refuse, after it has read the committed
# files. Run by 'make held-ports-fault'.
# usage: bash tests/faults/held_ports_unread.sh
set -u
reader=flow/common/held_ports.tcl
work=$(mktemp -d)
read_held() {
    SDC_FILE=$1 tclsh <(printf 'source %s\nputs [held_ports]\n' "$reader") 2>&1
}
status=0
for sdc in constraints/*.sdc; do
    echo "$sdc: $(read_held "$sdc")"
done
test "$(read_held constraints/vfpu.func.sdc)" = "test_mode 0 scan_en 0" || { echo "the top's func file read wrongly" >&2; status=1; }
# an option among the names, and a case analysis on a pin
sed 's/set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 0 [get_ports -quiet scan_en]/' \
    constraints/vfpu.func.sdc > "$work/option.sdc"
sed 's/set_case_analysis 0 \[get_ports scan_en\]/set_case_analysis 0 [get_pins u_issue\/scan_en]/' \
    constraints/vfpu.func.sdc > "$work/pin.sdc"
for fault in option pin; do
    cmp -s constraints/vfpu.func.sdc "$work/$fault.sdc" && { echo "fault $fault: no line changed" >&2; status=1; continue; }
    if out=$(read_held "$work/$fault.sdc"); then
        echo "fault $fault: read as '$out', not refused" >&2
        status=1
    else
        echo "fault $fault: refused: $(echo "$out" | head -n 1)"
    fi
done
rm -rf "$work"
test $status -eq 0 && echo "the reader of held ports refused both faulty files, as it must"
exit $status
