#!/bin/sh
# The sign-off bench's isolated-packet runs on the block built at another TAPS.
set -u
cd "$(dirname "$0")/.."
taps=${1:?usage: tools/bench_taps.sh TAPS}
work=${BENCH_TAPS_WORK:-build/bench-taps}/$taps
runs="+test=apb:+seed=1:+then=clean:+also=acquire +test=apb:+seed=2:+then=offset:+also=weak +test=apb:+seed=3:+then=transient:+also=edroffset +test=resets:+seed=2:+then=onset:+also=edrcode"

for tool in verilator python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "BENCH-TAPS FAIL $taps: $tool is not installed"
        exit 1
    fi
done
case "$taps" in
    4|5|6) ;;
    *) echo "BENCH-TAPS FAIL $taps: TAPS must be 4, 5 or 6"; exit 1 ;;
esac

# RTL COPY AT THIS TAPS
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/^  parameter int TAPS = 5$/  parameter int TAPS = $taps/" "$work/rtl/btrx.sv"
if ! grep -q "^  parameter int TAPS = $taps$" "$work/rtl/btrx.sv"; then
    echo "BENCH-TAPS FAIL $taps: no TAPS parameter line in rtl/btrx.sv"
    exit 1
fi

# BUILD
sources=$(ls "$work"/rtl/*.sv | grep -v '/btrx.sv$')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --binary -j 8 --Mdir "$work/obj" --top-module btrx_tb -o bench --x-initial unique --x-assign unique \
    -Itb/models -Itb -I"$work/rtl" $sources "$work/rtl/btrx.sv" tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/btrx_tb.sv \
    > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "BENCH-TAPS FAIL $taps: the bench does not build"
    exit 1
}

# RUNS
status=0
for run in $runs; do
    args=$(echo "$run" | tr ':' ' ')
    name=$(echo "$run" | tr -d '+' | tr ':' ',')
    log="$work/$name.log"
    # shellcheck disable=SC2086
    timeout 900 "$work/obj/bench" $args +period_ns=12.5 > "$log" 2>&1
    code=$?
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS $name at TAPS $taps: $(grep -E '^NOTE [a-z]+: ' "$log" | sed 's/^NOTE //' | tr '\n' ' ')"
    else
        grep -E 'CHECK FAIL|BENCH FAIL|%Error|Assertion' "$log" | head -n 5
        echo "FAIL $name at TAPS $taps (exit $code): see $log"
        status=1
    fi
done
if [ "$status" -eq 0 ]; then
    echo "BENCH-TAPS PASS $taps"
else
    echo "BENCH-TAPS FAIL $taps"
fi
exit "$status"
