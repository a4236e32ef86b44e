#!/usr/bin/env bash
# Usage: tools/run_scan_sim.sh LEVEL DIR SOURCE...
# DIR holds the level's chains.txt and takes the log. SOURCE are the netlists and cell models.
set -u
cd "$(dirname "$0")/.."
level=$1
dir=$2
shift 2
log=$dir/sim.log
seed=${SCAN_SEED:-1}

# INPUTS
for file in "$dir/chains.txt" "sim/scan/$level.f" "$@"; do
  if [ ! -s "$file" ]; then
    echo "run_scan_sim: no $file"
    exit 2
  fi
done
plusargs=$(awk 'NR > 1 { printf "+chain%s_length=%s +chain%s_polarity=%s ", $1, $3, $1, $4 }' "$dir/chains.txt")
if [ "$(awk 'NR > 1' "$dir/chains.txt" | wc -l)" -ne 9 ]; then
  echo "run_scan_sim: $dir/chains.txt does not list 9 chains"
  exit 2
fi

# SIMULATION
# The cells run without their specify blocks, from X, with the clock tree in zero delay.
start=$(date +%s.%N)
# shellcheck disable=SC2086
timeout 3600 poppy sim -f "sim/scan/$level.f" "$@" --top scan_tb -DSCAN_DUT="$level" \
  -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed "$seed" \
  +seed="$seed" $plusargs > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# VERDICT
grep -E "^SCAN (PASS|FAIL|MISMATCH)" "$log"
printf 'run_scan_sim: %s in %.1f s, exit %d, log %s\n' "$level" "$seconds" "$code" "$log"
if [ $code -ne 0 ] || grep -q "SCAN FAIL" "$log" || ! grep -q "^SCAN PASS: 9 chains" "$log"; then
  grep -m3 -iE "error|fatal" "$log"
  echo "run_scan_sim: FAIL"
  exit 1
fi
echo "run_scan_sim: PASS"
