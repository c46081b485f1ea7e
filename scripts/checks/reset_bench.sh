#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=$(cd "${1:-$repo}" && pwd) || exit 1
out=${2:-$repo/build/reset_bench}
tests=(short_core_reset fabric_after_core_reset reset_window_refall core_reset_after_apply)

mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

# RTL FILES
# The file list comes from this checkout, the files from the RTL root, so that another copy of rtl/ can be tested.
mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$repo/designs/aeq.json")
sources=("$repo/scripts/checks/icg_model.v" "$repo/scripts/checks/sram_model.v")
for path in "${design_files[@]}"; do
  if [ ! -f "$rtl_root/$path" ]; then
    echo "FAIL reset-bench $rtl_root/$path missing"
    exit 1
  fi
  sources+=("$rtl_root/$path")
done
sources+=("$repo/tb/aeq_reset_tb.sv")

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module aeq_reset_tb --Mdir "$out/obj" -o aeq_reset_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL reset-bench build, see $out/build.log"
  exit 1
fi

# RUNS
# The error limit is raised so that an RTL assertion does not end a sweep early. Every %Error line still fails the
# case, and Verilator's own closing lines, which start with a dash, are not taken as the bench's last line.
status=0
for name in "${tests[@]}"; do
  log="$out/$name.log"
  start=$SECONDS
  "$out/obj/aeq_reset_tb" "+test=$name" +verilator+error+limit+1000 > "$log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  last=$(grep -v '^-' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    echo "PASS $name ($seconds s)"
  else
    reason=$(grep -m 1 '^BENCH FAIL' "$log" || grep -m 1 '%Error' "$log" || echo "exit code $code, last line $last")
    echo "FAIL $name ($seconds s): $reason"
    assertion=$(grep -v 'aeq_reset_tb.sv' "$log" | grep -m 1 '%Error')
    if [ -n "$assertion" ]; then
      echo "  first RTL error: $assertion"
    fi
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS reset-bench ${#tests[@]} cases on $rtl_root"
else
  echo "FAIL reset-bench on $rtl_root, logs in $out"
fi
exit "$status"
