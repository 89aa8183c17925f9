#!/bin/bash
# Jones cache and extrapolator unit bench
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CACHE_UNIT_DIR:-$root/build/unit-cache}
rtl=$root/rtl
models=$root/tb/models
mkdir -p "$work"

for tool in python3 verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

echo "generating vectors from the model"
python3 "$here/gen_vectors.py" "$work" || { echo "FAIL vector generation"; exit 1; }

sources="$rtl/pst_extrap.sv $rtl/pst_extrap_multiplier.sv $rtl/pst_extrap_compress.sv $rtl/pst_rsqrt_seed.sv"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"

echo "building the extrapolator bench"
verilator $flags --top-module tb_extrap -Mdir "$work/obj_extrap" -o tb_extrap \
  "$here/tb_extrap.sv" $sources > "$work/build_extrap.log" 2>&1 \
  || { echo "FAIL extrap_sweep build, see $work/build_extrap.log"; exit 1; }

echo "building the cache bench"
verilator $flags --top-module tb_cache -Mdir "$work/obj_cache" -o tb_cache \
  "$here/tb_cache.sv" "$rtl/pst_cache.sv" $sources "$rtl/pst_sram_256x64.sv" "$rtl/pst_sram_256x32.sv" \
  "$models/fakeram_256x64.sv" "$models/fakeram7_256x32.sv" > "$work/build_cache.log" 2>&1 \
  || { echo "FAIL cache bench build, see $work/build_cache.log"; exit 1; }

status=0

echo "running the extrapolator sweep"
# A hung bench ends at the time limit and fails, since its PASS line is missing.
timeout 600 "$work/obj_extrap/tb_extrap" +vectors="$work/extrap.hex" | tee "$work/extrap.log" | grep -v "^- "
grep -q "^PASS extrap_sweep" "$work/extrap.log" || status=1

# each seed starts the memories and registers from other random contents
for seed in 1 2 3; do
  echo "running the cache bench, start state seed $seed"
  timeout 600 "$work/obj_cache/tb_cache" +vectors="$work/cache.hex" +verilator+rand+reset+2 +verilator+seed+$seed \
    | tee "$work/cache_$seed.log" | grep -v "^- "
  grep -q "^PASS cache_bench" "$work/cache_$seed.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS unit cache"
else
  echo "FAIL unit cache"
fi
exit $status
