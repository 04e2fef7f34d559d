#!/bin/sh
# =============================================================================
# check.sh    Model-check the link and aligner models with rumur
# =============================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../../tests/cases/murphi
out=${1:-build/murphi}
mkdir -p "$out"

build() {
  name=$1
  deadlock=$2
  rumur --threads 2 --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  "$out/$name" > "$out/$name.log" 2>&1 || true
  echo "$name: $(grep -E 'states, ' "$out/$name.log" | tr -d '\t') ($(( $(date +%s) - start )) s)"
}

run() {
  cp "$here/$1.m" "$out/$1.m"
  build "$1" "$2"
  grep -q "No error found" "$out/$1.log" || { tail -20 "$out/$1.log"; exit 1; }
}

# aligner model at a size: streams, BN, frames, frame queue, claims, parked
sized() {
  sed -e "s/^  STREAMS  : .*;/  STREAMS  : $2;/" \
      -e "s/^  BN       : .*;/  BN       : $3;/" \
      -e "s/^  FRAMES   : .*;/  FRAMES   : $4;/" \
      -e "s/^  READOUT_DEPTH : .*;/  READOUT_DEPTH : $5;/" \
      -e "s/^  CLAIMS   : .*;/  CLAIMS   : $6;/" \
      -e "s/^  PARK     : .*;/  PARK     : $7;/" \
      "$here/isf_aligner.m" > "$out/$1.m"
  grep -q "^  READOUT_DEPTH : $5;" "$out/$1.m" || { echo "$1: size not applied"; exit 1; }
  grep -q "^  PARK     : $7;" "$out/$1.m" || { echo "$1: size not applied"; exit 1; }
}

# The aligner model clocks every cycle, so a stall shows as a stuttering state.
# The two-stream size at BN 2 parks nothing, to keep the check within minutes.
run isf_link stuck

for size in "2 2 2 2 3 0" "2 1 2 1 3 1" "1 1 3 1 3 1" "1 1 3 2 4 1" "1 1 4 1 3 1"; do
  name=isf_aligner_$(echo "$size" | tr -d ' ')
  sized "$name" $size
  build "$name" stuttering
  grep -q "No error found" "$out/$name.log" || { tail -20 "$out/$name.log"; exit 1; }
done

# Every damaged copy must stop with the error that its case names.
for damage in "$cases"/link_*.sed; do
  name=$(basename "$damage" .sed)
  expect=$(sed -n 's/^# expect: //p' "$damage")
  [ -n "$expect" ] || { echo "$name: no expected error"; exit 1; }
  sed -f "$damage" "$here/isf_link.m" > "$out/$name.m"
  if cmp -s "$here/isf_link.m" "$out/$name.m"; then
    echo "$name: the damage matches no line of the model"; exit 1
  fi
  build "$name" stuck
  grep -qF "$expect" "$out/$name.log" || { echo "$name: expected \"$expect\""; tail -20 "$out/$name.log"; exit 1; }
  echo "$name: $expect"
done

for damage in "$cases"/aligner_*.sed; do
  name=$(basename "$damage" .sed)
  expect=$(sed -n 's/^# expect: //p' "$damage")
  [ -n "$expect" ] || { echo "$name: no expected error"; exit 1; }
  sized "$name.sized" 1 1 3 1 3 1
  sed -f "$damage" "$out/$name.sized.m" > "$out/$name.m"
  if cmp -s "$out/$name.sized.m" "$out/$name.m"; then
    echo "$name: the damage matches no line of the model"; exit 1
  fi
  build "$name" stuttering
  grep -qF "$expect" "$out/$name.log" || { echo "$name: expected \"$expect\""; tail -20 "$out/$name.log"; exit 1; }
  echo "$name: $expect"
done
