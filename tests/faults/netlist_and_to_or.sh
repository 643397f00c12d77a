# Deliberate test bug: the first two-input AND of a netlist becomes an OR. Run by 'make eq-fault', where the equivalence check must fail.
# usage: bash tests/faults/netlist_and_to_or.sh IN OUT
sed -E '0,/ AND2x2_ASAP7_75t_(L|SL) /s// OR2x2_ASAP7_75t_\1 /' "$1" > "$2"
if cmp -s "$1" "$2"; then
    echo "no AND2 cell in $1" >&2
    exit 1
fi
