#!/bin/sh
# Every step runs, and each one that fails or cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
FLOW_BUILD=${FLOW_BUILD:-build/flow}
export FLOW_BUILD
run=$FLOW_BUILD/btrx
logs=$FLOW_BUILD/signoff-steps
mkdir -p "$logs"
passed=0
failed=0

step() {
    name=$1
    shift
    echo "== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        tail -n 3 "$logs/$name.log"
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -n 25 "$logs/$name.log"
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

verdict() {
    log=$1
    shift
    "$@" > "$log" 2>&1
    status=$?
    cat "$log"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN)'
}

openroad_check() {
    FLOW_DB=$run/6_final.odb openroad -threads 8 -no_init -exit "$@"
}

# BUILD
# A folder that is used again still holds an earlier run's final database,
# so after a failed build every later step counts as failed without running
# (R13's sign-off began on R12's database when its finish stage failed).
step build make gds FLOW_BUILD="$FLOW_BUILD"
if [ "$failed" -ne 0 ]; then
    for name in views ir-sources signoff rules ports views-check scan-shift reset-sim \
                rule-faults sim-faults flow-faults ir-sources-fault; do
        echo "== $name"
        echo "FAIL $name (not run: the build failed)"
        failed=$((failed + 1))
    done
    echo "$passed passed, $failed failed"
    exit 1
fi

# FEED POINTS
# The IR check reads the committed feed points. They are made again from
# the final database, and any difference fails before the run is judged.
sources=$FLOW_BUILD/btrx.sources.toml
same_sources() {
    diff -u "$1" "$2" && return 0
    echo "$1 differs from the feed points of $run/6_final.odb: run make ir-sources and commit it"
    return 1
}
ir_sources() {
    make ir-sources FLOW_BUILD="$FLOW_BUILD" IR_SOURCES="$sources" || return 1
    same_sources signoff/btrx.sources.toml "$sources"
}
step ir-sources ir_sources

# SIGN-OFF
# The sign-off command and the port check on its extraction run beside the
# views and the other own checks, which read neither; their lines follow
# the others' once both are done. A side that ends without its counts
# counts as one failed step.
side=$logs/signoff-side
rm -f "$side.count"
(
    passed=0
    failed=0
    step signoff verdict "$logs/signoff.out" signoff run signoff/btrx.toml -D flow="$FLOW_BUILD"
    # Sign-off's extraction at each corner of the port check, in its corner
    # order. A missing file fails the check rather than leaving it on
    # estimates.
    parasitics=build/signoff/btrx/parasitics
    spef="$parasitics/ss_100C_1v60.spef $parasitics/ff_n40C_1v95.spef"
    step ports env FLOW_SPEF="$spef" FLOW_DB=$run/6_final.odb openroad -threads 8 -no_init -exit tools/check_ports.tcl
    echo "$passed $failed" > "$side.count"
) > "$side.out" 2>&1 &
side_pid=$!

# VIEWS AND OWN CHECKS ON THE FINAL DATABASE
step views make views FLOW_BUILD="$FLOW_BUILD"
step rules openroad_check tools/check_rules.tcl
step views-check make views-check FLOW_BUILD="$FLOW_BUILD"
step scan-shift tools/scan_shift.sh "$run/6_final.odb" "$FLOW_BUILD/sims/scan_shift"
step reset-sim tools/reset_sim.sh "$run/6_final.odb" "$FLOW_BUILD/sims/reset"

# EACH OWN CHECK FAILS ON A BAD INPUT
step rule-faults tools/plant_rule_faults.sh "$run/6_final.odb"
step sim-faults tools/plant_sim_faults.sh "$run/6_final.odb"
step flow-faults env FAULT_DIR="$FLOW_BUILD/bad" tools/plant_flow_faults.sh

# One feed point moved by a row in a copy of the regenerated file.
ir_sources_fault() {
    planted=$FLOW_BUILD/bad/btrx.sources.toml
    mkdir -p "$FLOW_BUILD/bad"
    sed '0,/^    \["met4", \([0-9.]*\), \([0-9]*\)\.000\],$/s//    ["met4", \1, \2.720],/' "$sources" > "$planted" || return 1
    if cmp -s "$sources" "$planted"; then
        echo "no feed point was moved in $planted"
        return 1
    fi
    if same_sources "$planted" "$sources"; then
        echo "the comparison passed on a moved feed point"
        return 1
    fi
    echo "the comparison failed on a moved feed point, as it must"
}
step ir-sources-fault ir_sources_fault

wait "$side_pid"
cat "$side.out"
if side_counts=$(cat "$side.count" 2>/dev/null) && [ -n "$side_counts" ]; then
    passed=$((passed + ${side_counts% *}))
    failed=$((failed + ${side_counts#* }))
else
    echo "FAIL signoff and ports: the side that ran them left no counts"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
