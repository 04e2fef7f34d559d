#!/bin/sh
# =============================================================================
# run.sh    Build and run the aligner unit testbench
# =============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/aligner}
mkdir -p "$out"
cd "$out"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_aligner -o tb \
  "$root/rtl/isf_aligner.sv" "$root/rtl/isf_pool.sv" "$root/rtl/isf_readout.sv" \
  "$root/tests/unit/aligner/sram_model.sv" "$root/tests/unit/aligner/tb_aligner.sv"

./obj_dir/tb | tee run.log
grep -q "^PASS" run.log

# Every test must catch its own wrong expectation.
for name in claim crc mic complete flush two backpressure exhaust bypass reload queue \
            held fifo refuse move reloadheld resetheld unopened single full lower \
            base wait after early park parkfree parkfull \
            parkpending parkheld parkmove; do
  if ./obj_dir/tb +break=$name | grep -q "^PASS"; then
    echo "FAIL: +break=$name passed"
    exit 1
  fi
done
echo "broken expectations caught"
