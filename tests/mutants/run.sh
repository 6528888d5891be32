#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_PROOF_DIR:-$repo/build/mutant_proofs}
limit=${MUTANT_PROOF_SECONDS:-900}

# Arguments name the proofs to run, all in the verdicts file by default. A
# proof with no listed verdict, such as the tile's miter for seed2_110, can
# still be run by name, and it then fails whatever it gives.
proofs=("$@")
if [[ ${#proofs[@]} -eq 0 ]]; then
  mapfile -t proofs < <(awk '{print $1}' "$repo/tests/mutants/verdicts")
fi

for tool in sby yosys-abc z3 patch; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/mutants"
cp "$repo"/tests/mutants/mutant_proofs.sby "$repo"/tests/mutants/*_miter.sv "$work"/
cp "$repo"/tests/cases/broadcast/icg_model.sv "$work"/
ln -s "$repo/rtl" "$work/rtl"
ln -s "$repo/models" "$work/models"

# MUTANTS
# Each patch is applied to a copy of its file, whose module is then renamed
# so that both versions can stand in one miter.
for proof in "${proofs[@]}"; do
  patch_file=$repo/tests/cases/mutants/$proof.patch
  target=$(awk '/^\+\+\+ b\// {sub(/^\+\+\+ b\//, ""); print; exit}' "$patch_file")
  module=$(basename "$target" .sv)
  mkdir -p "$work/mutants/$proof/rtl"
  cp "$repo/$target" "$work/mutants/$proof/$target"
  patch -s -p1 -d "$work/mutants/$proof" < "$patch_file"
  sed -E "s/^module $module( \(| #\()/module ${module}_mutant\1/" "$work/mutants/$proof/$target" > "$work/mutants/$proof.sv"
  if ! grep -q "^module ${module}_mutant " "$work/mutants/$proof.sv"; then
    echo "$proof: module $module not renamed"
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
done

# PROVE
# equivalent: no output differs in any cycle from a start of zeros under any
# inputs. differ: a trace shows an output that differs. Anything else, a
# time-out included, is undecided and fails, as does a verdict other than the
# one listed.
failed=0
for proof in "${proofs[@]}"; do
  start=$SECONDS
  (cd "$work" && timeout "$limit" sby -f mutant_proofs.sby "$proof") > "$work/$proof.log" 2>&1 || true
  status=$(awk 'NR == 1 {print $1}' "$work/mutant_proofs_$proof/status" 2>/dev/null || true)
  seconds=$((SECONDS - start))
  wanted=$(awk -v name="$proof" '$1 == name {print $2}' "$repo/tests/mutants/verdicts")
  case $status in
    PASS)
      verdict=equivalent
      detail="abc pdr proof"
      ;;
    FAIL)
      verdict=differ
      detail=$(grep -o 'failed assertion .* step [0-9]*' "$work/$proof.log" | head -1 || true)
      ;;
    *)
      verdict=undecided
      detail="status ${status:-none}"
      ;;
  esac
  if [[ -z $wanted ]]; then
    echo "$proof: $verdict ($detail, $seconds s), not in the verdicts file"
    failed=1
  elif [[ $verdict == "$wanted" ]]; then
    echo "$proof: $verdict ($detail, $seconds s)"
  else
    echo "$proof: $verdict ($detail, $seconds s), $wanted listed"
    failed=1
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "MUTANT PROOFS PASS"
else
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
