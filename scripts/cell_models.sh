#!/usr/bin/env bash
set -euo pipefail

out=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null) || true
if [ -z "$sources" ]; then
  echo "FAIL: no cell models in $models"
  exit 1
fi

# The kit repeats its primitives in every file: keep the first of each name.
mkdir -p "$(dirname "$out")"
for flavour in R L SL; do
  # shellcheck disable=SC2086
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $sources
done | awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' > "$out.tmp"
mv "$out.tmp" "$out"
