#!/bin/sh
# Every step runs, and each one that fails or cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    name=$1
    shift
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        tail -n 3 "build/ci/$name.log"
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -n 25 "build/ci/$name.log"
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
    tail -n 1 "$log" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step constants python3 model/bluetooth.py
step bankmap python3 model/bankmap.py
step cases python3 model/gen_cases.py --check
step cases-taps python3 model/check_taps.py
step lane-layout python3 model/lane.py
step cturn-unit make unit
step bench-taps-4 tools/bench_taps.sh 4
step bench-taps-6 tools/bench_taps.sh 6
step signoff-function verdict build/ci/signoff-function.out \
    signoff run signoff/btrx.toml --only lock,design,bench,coverage
step flow make ci-flow
step signoff-early verdict build/ci/signoff-early.out \
    signoff run signoff/btrx.toml --early build/flow/btrx/3_2_global_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
