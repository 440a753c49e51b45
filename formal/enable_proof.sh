#!/bin/sh
# Register enable proof

# Read the release commit, the RTL folder, the work folder and the units
release=$1
rtl=$2
work=$3
shift 3
root=$(pwd)
depth=$(sed -n 's/^ *parameter QUEUE_DEPTH = \([0-9]*\),.*/\1/p' "$rtl/dsch.v")
failed=""
ungated=""

fail() {
    echo "enable-proof: FAIL, $*"
    exit 1
}

[ -n "$depth" ] || fail "QUEUE_DEPTH not found in $rtl/dsch.v"
git cat-file -e "$release^{commit}" 2>/dev/null || fail "release commit $release not found"
mkdir -p "$work"

# Extract release 1.2's module as gold and copy the current one as gate
prepare() {
    unit=$1
    module=$2
    rm -rf "$work/$unit"
    mkdir -p "$work/$unit"
    git show "$release:rtl/$module.v" > "$work/$unit/gold.v" \
        || fail "rtl/$module.v not found at $release"
    cp "$rtl/$module.v" "$work/$unit/gate.v" || fail "$rtl/$module.v not found"
}

# Take the candidate unit with its slot load forced high
ungate_slots() {
    sed -e 's/^\( *wire slot_load = \).*;$/\11'"'"'b1;/' "$1" > "$2"
    [ "$(grep -c "wire slot_load = 1'b1;" "$2")" = 1 ] \
        || fail "not exactly one slot_load in $1"
}

# Tie each master's rotation copy to the stage's rotation
# The copies are registers that count from their own values, so that synthesis
# keeps them apart, and the RTL asserts that each equals the rotation, which the
# slot proof proves by induction (at its depth and masters) and the bench checks
# in every cycle. The choice proof reads the rotation through the copies, so
# it takes a copy of the unit in which each copy is the rotation.
tie_rotation() {
    perl -0pe 's/always \@\(posedge clk\) begin\n *if \(rst\)\n *master_rotation\[2\*copy \+: 2\] <= 2.d0;\n *else\n *master_rotation\[2\*copy \+: 2\] <= master_rotation\[2\*copy \+: 2\] \+ 2.d1;\n *end/always \@* master_rotation[2*copy +: 2] = rotation;/' "$1" > "$1.tied"
    [ "$(grep -c 'always @\* master_rotation\[2\*copy +: 2\] = rotation;' "$1.tied")" = 1 ] \
        || fail "no rotation copy register in $1"
    mv "$1.tied" "$1"
}

# Take the current module with its load enable forced high as gold
# The arbiter changed after release 1.2 (the weight-zero rule and the pick
# outputs), so its gated registers are proven against their own ungated copy.
ungate() {
    unit=$1
    module=$2
    enable=$3
    sed "s/if ($enable\[/if (1'b1 || $enable[/" "$rtl/$module.v" > "$work/$unit/gold.v"
    cmp -s "$rtl/$module.v" "$work/$unit/gold.v" && fail "no load enable $enable in $rtl/$module.v"
}

# Run one equivalence and check that every named partition was proven
# A partition that is not proven fails the unit, whatever its cause.
equivalence() {
    unit=$1
    module=$2
    shift 2
    prepare "$unit" "$module"
    gold="release $release"
    if [ -n "$ungated" ]; then
        ungate "$unit" "$module" "$ungated"
        gold="its ungated copy"
    fi
    sed "s/@QUEUE_DEPTH@/$depth/g" "$root/formal/$module.eqy" > "$work/$unit/$module.eqy"
    echo "enable-proof: $unit: $module, $gold against $rtl, QUEUE_DEPTH $depth"
    start=$(date +%s)
    (cd "$work/$unit" && eqy -f -j 4 "$module.eqy" > eqy.log 2>&1)
    status=$?
    seconds=$(($(date +%s) - start))
    partitions="$work/$unit/$module/strategies"
    proven=$(grep -l '^PASS' "$partitions"/*/next_state/status 2>/dev/null | wc -l)
    total=$(ls -d "$partitions"/*/ 2>/dev/null | wc -l)
    echo "enable-proof: $unit: $proven of $total partitions proven in $seconds s, eqy exit $status"

    # Expand a name ending in * to the partitions that it matches, at least one
    names=""
    for partition in "$@"; do
        case $partition in
            *\*)
                matched=$(cd "$partitions" 2>/dev/null && ls -d $partition 2>/dev/null)
                [ -n "$matched" ] || matched="$partition"
                names="$names $matched"
                ;;
            *)
                names="$names $partition"
                ;;
        esac
    done
    set -- $names

    missing=0
    for partition in "$@"; do
        if ! grep -q '^PASS' "$partitions/$partition/next_state/status" 2>/dev/null; then
            missing=$((missing + 1))
        fi
    done
    echo "enable-proof: $unit: $(($# - missing)) of $# gated registers proven"

    # Show the first counterexamples
    shown=0
    for file in "$partitions"/*/next_state/status; do
        [ -f "$file" ] || continue
        grep -q '^PASS' "$file" && continue
        partition=$(basename "$(dirname "$(dirname "$file")")")
        echo "enable-proof: $unit: not proven: $partition ($(cat "$file"))"
        shown=$((shown + 1))
        if [ $shown -le 3 ]; then
            trace="$partitions/$partition/next_state/trace.vcd"
            [ -f "$trace" ] && echo "enable-proof: $unit:   counterexample $trace"
            awk '/Dumping SAT model/ { exit } { print }' "$partitions/$partition/next_state/run.log" \
                | grep -E '^ +[0-9]+ +\\__po_.*__(gold|gate) ' | sed "s/  */ /g; s/^/enable-proof: $unit:   /" | cut -c1-160
        fi
    done

    if [ $status -ne 0 ] || [ $missing -ne 0 ] || [ "$total" -eq 0 ]; then
        failed="$failed $unit"
    fi
}

# Copy the candidate unit and its ungated copy for the slot or choice proof
candidate_copy() {
    folder=$1
    prepare "$folder" dsch_candidate
    ungate_slots "$work/$folder/gate.v" "$work/$folder/gold.v"
    sed 's/^module dsch_candidate /module dsch_candidate_ungated /' "$work/$folder/gold.v" > "$work/$folder/ungated.v"
    cp "$work/$folder/gate.v" "$work/$folder/current.v"
    cp "$root/formal/candidate_slots.sv" "$work/$folder/"
}

# Run one SBY task and print its summary and status
sby_task() {
    folder=$1
    task=$2
    label=$3
    (cd "$folder" && sby -f candidate_slots.sby "$task" > sby.log 2>&1)
    result=$(awk '{ print $1 }' "$folder/candidate_slots_$task/status" 2>/dev/null)
    grep -E 'summary: (engine|counterexample|  failed)' "$folder/sby.log" | sed "s/^.*summary: /enable-proof: $label:   /"
    echo "${result:-none}" > "$folder/result"
}

# Prove the gated unit against its ungated copy by k-induction
slots() {
    candidate_copy slots
    sed "s/@QUEUE_DEPTH@/$depth/g" "$root/formal/candidate_slots.sby" > "$work/slots/candidate_slots.sby"
    slot_depth=$(sed -n 's/^slots: .*-G QUEUE_DEPTH=\([0-9]*\).*/\1/p' "$work/slots/candidate_slots.sby")
    echo "enable-proof: slots: cand_* of the ungated copy against $rtl by k-induction, QUEUE_DEPTH $slot_depth"
    start=$(date +%s)
    sby_task "$work/slots" slots slots
    result=$(cat "$work/slots/result")
    echo "enable-proof: slots: $result in $(($(date +%s) - start)) s"
    case $result in
        PASS*) ;;
        *) failed="$failed slots" ;;
    esac
}

# Prove the choice rule of each master's slots in the ungated copy
# Four masters run at a time, each with a base case and an induction process.
# The induction ends within seconds, so the four base cases fill four cores.
choice() {
    candidate_copy choice
    tie_rotation "$work/choice/ungated.v"
    tie_rotation "$work/choice/current.v"
    echo "enable-proof: choice: cand_* of the ungated copy of $rtl against the choice rule, QUEUE_DEPTH $depth"
    start=$(date +%s)
    set -- ${CHOICE_MASTERS:-0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    count=$#
    while [ $# -gt 0 ]; do
        group="$1 ${2:-} ${3:-} ${4:-}"
        shift $(($# > 4 ? 4 : $#))
        for one in $group; do
            mkdir -p "$work/choice/master_$one"
            cp "$work/choice/candidate_slots.sv" "$work/choice/ungated.v" "$work/choice/current.v" "$work/choice/master_$one/"
            sed -e "s/@QUEUE_DEPTH@/$depth/g" -e "s/@MASTER@/$one/g" "$root/formal/candidate_slots.sby" \
                > "$work/choice/master_$one/candidate_slots.sby"
            sby_task "$work/choice/master_$one" choice "choice: master $one" > "$work/choice/master_$one/summary" &
        done
        wait
        for one in $group; do
            grep -q '^PASS' "$work/choice/master_$one/result" || cat "$work/choice/master_$one/summary"
            echo "enable-proof: choice: master $one $(cat "$work/choice/master_$one/result")"
        done
    done
    proven=$(cat "$work"/choice/master_*/result | grep -c '^PASS')
    echo "enable-proof: choice: $proven of $count masters proven in $(($(date +%s) - start)) s"
    [ "$proven" = "$count" ] || failed="$failed choice"
}

for unit in "$@"; do
    case $unit in
        queue)
            registers="dsch_queue.entry_free"
            entry=0
            while [ $entry -lt "$depth" ]; do
                registers="$registers dsch_queue.g_entry.$entry.valid dsch_queue.g_entry.$entry.row_hit"
                entry=$((entry + 1))
            done
            equivalence queue dsch_queue $registers
            ;;
        victim)
            equivalence victim dsch_hdr_cache dsch_hdr_cache.victim
            ;;
        headroom)
            # Each master's eligible bit is a partition of its own, and the counters
            # split into partitions by bit range, so those are counted by name
            registers="dsch_arbiter.headroom.*"
            account=0
            while [ $account -lt 16 ]; do
                registers="$registers dsch_arbiter.eligible.$account"
                account=$((account + 1))
            done
            ungated=headroom_load
            equivalence headroom dsch_arbiter $registers
            ungated=""
            ;;
        class)
            equivalence class dsch_candidate dsch_candidate.class_aged dsch_candidate.class_hit dsch_candidate.class_other
            ;;
        slots)
            slots
            ;;
        choice)
            choice
            ;;
        *)
            fail "unknown unit $unit"
            ;;
    esac
done

[ -z "$failed" ] || fail "not proven in$failed"
echo "enable-proof: PASS, $* proven (queue, victim and class against release $release, headroom and slots against their ungated copies, choice against its rule), QUEUE_DEPTH $depth"
