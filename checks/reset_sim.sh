#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUTPUT_DIR [RTL_FILE=REPLACEMENT ...]" >&2
  exit 2
fi
mkdir -p "$1"
out_dir=$(cd "$1" && pwd)
shift
cd "$(dirname "$0")/.."
timeout_seconds=${RESET_TIMEOUT:-300}
start=$(date +%s)

# FILE LIST
# The top's RTL as the design description lists it, then the macro models.
files=$(python3 -c '
import json
design = json.load(open("designs/pkx_top.json"))
models = [name for name in design["bench"]["files"] if name.startswith("rtl/sim/")]
print(" ".join(design["files"] + models))
') || { echo "FAIL no file list from designs/pkx_top.json"; exit 1; }
[ -n "$files" ] || { echo "FAIL empty file list in designs/pkx_top.json"; exit 1; }

for substitution in "$@"; do
  original=${substitution%%=*}
  replacement=${substitution#*=}
  case " $files " in
    *" $original "*) ;;
    *) echo "FAIL $original is not in the file list"; exit 1 ;;
  esac
  [ -f "$replacement" ] || { echo "FAIL $replacement does not exist"; exit 1; }
  files=$(echo " $files " | sed "s| $original | $replacement |")
  echo "NOTE $original replaced by $replacement"
done
for file in $files; do
  [ -f "$file" ] || { echo "FAIL $file does not exist"; exit 1; }
done

# COMPILE
# Icarus reports every always_comb that selects from a packed struct as
# sensitive to the whole struct. That costs speed only, so those lines are
# counted and left out of the error listing.
if ! iverilog -g2012 -o "$out_dir/reset.vvp" -s pkx_reset_tb $files \
     checks/clock_gate_cell.sv checks/reset_tb.sv > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$out_dir/compile.log" | head -n 40
  echo "FAIL Icarus could not compile the RTL, see $out_dir/compile.log"
  exit 1
fi
echo "NOTE $(grep -c 'sorry: constant selects' "$out_dir/compile.log" || true) Icarus notes on whole-struct sensitivity"

# SIMULATE
status=0
timeout "$timeout_seconds" vvp -n "$out_dir/reset.vvp" > "$out_dir/run.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "FAIL the simulation ran past ${timeout_seconds} s"
  exit 1
elif [ "$status" -ne 0 ]; then
  tail -n 20 "$out_dir/run.log"
  echo "FAIL vvp exited with status $status"
  exit 1
fi

# RESULTS
# Every output must have its own line, and the bench must give a verdict.
expected="m_axis_tvalid m_axis_tlast m_axis_tuser s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp
          s_axil_arready s_axil_rvalid s_axil_rresp m_axis_tdata s_axil_rdata"
grep -E '^(PASS|FAIL|RUN) ' "$out_dir/run.log" || true
failed=0
for name in $expected; do
  if ! grep -qE "^(PASS|FAIL) $name " "$out_dir/run.log"; then
    echo "FAIL $name has no result line"
    failed=1
  fi
done
verdict=$(grep -E '^RESET (PASS|FAIL)$' "$out_dir/run.log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  echo "FAIL the bench gave no verdict"
  failed=1
elif [ "$verdict" != "RESET PASS" ] || grep -q '^FAIL ' "$out_dir/run.log"; then
  failed=1
fi

echo "checked in $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
  echo "RESET FAIL"
  exit 1
fi
echo "RESET PASS"
