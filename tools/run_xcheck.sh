#!/usr/bin/env bash
# Usage: tools/run_xcheck.sh LEVEL FILE_LIST LOG
set -u
cd "$(dirname "$0")/.."
level=$1
list=$2
log=$3

case $level in
  merge_core) defines=() ;;
  neuse_mrg) defines=(-DXCHECK_TOP) ;;
  *) echo "run_xcheck: unknown level $level"; exit 2 ;;
esac
while read -r file; do
  if [ ! -s "$file" ]; then
    echo "run_xcheck: no $file"
    exit 2
  fi
done < "$list"

# SIMULATION
# Four states throughout: every register and memory starts unknown.
start=$(date +%s.%N)
timeout 1800 poppy sim -f "$list" --top xcheck_tb "${defines[@]}" --seed 1 --threads 4 --build-threads 4 \
  > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# VERDICT
grep -E "^XCHECK " "$log"
printf 'run_xcheck: %s in %.1f s, exit %d, log %s\n' "$level" "$seconds" "$code" "$log"
if [ $code -ne 0 ] || grep -q "XCHECK FAIL" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
  grep -m3 -iE "error|fatal" "$log"
  echo "run_xcheck: FAIL"
  exit 1
fi
echo "run_xcheck: PASS"
