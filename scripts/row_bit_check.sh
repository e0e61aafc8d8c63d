#!/usr/bin/env bash
# Forced row bit of the scaling product
# Forces one bit (bit 1 unless given) of the second input of the K product's level-3 sum row to 1 in a copy of
# the product, and checks for every operand that the fields which the scaling stage registers stay the same.
# It then forces the same bit in that input row itself, which enters the carry row too, and expects registered
# fields to change, so that the comparison is seen to catch a change.
set -uo pipefail
cd "$(dirname "$0")/.."

bit=${1:-1}
out=build/row_bit_check
mkdir -p "$out"
mask="32'd$((1 << bit))"

# Force the bit in the sum row only, or in the input row
forced_sum="first ^ ((level == 3 \&\& group == 0) ? (second | $mask) : second) ^ third"
forced_row="assign second = g_level[level-1].row[3*group+1] | ((level == 3 \&\& group == 0) ? $mask : 32'd0);"
declare -A edits=(
  [sum]="s/first ^ second ^ third/$forced_sum/"
  [row]="s/assign second = g_level\[level-1\]\.row\[3\*group+1\];/$forced_row/"
)
declare -A wanted=([sum]=PASS [row]=FAIL)

status=0
for place in sum row; do
  dir=$out/$place
  mkdir -p "$dir"

  # Write the forced copy
  sed -e 's/^module hlift_product /module hlift_product_forced /' -e "${edits[$place]}" rtl/hlift_product.sv \
    > "$dir/hlift_product_forced.sv"
  if ! grep -q 'level == 3' "$dir/hlift_product_forced.sv"; then
    echo "FAIL row_bit_check: the copy with bit $bit forced in the $place was not written"
    status=1
    continue
  fi

  # Build and run the comparison
  echo "row_bit_check: bit $bit forced in the $place, expecting $place to ${wanted[$place]}"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module hlift_row_bit_tb -Mdir "$dir/obj" -o tb \
      tb/unit/hlift_row_bit_tb.sv rtl/hlift_product.sv "$dir/hlift_product_forced.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL row_bit_check: the comparison does not build (see $dir/build.log)"
    status=1
    continue
  fi
  "$dir/obj/tb" > "$dir/run.log" 2>&1
  grep -E '^(ERROR|PASS|FAIL|hlift_row_bit)' "$dir/run.log" | sed 's/^/    /'
  verdict=$(grep -m 1 -oE '^(PASS|FAIL) hlift_row_bit' "$dir/run.log" | cut -d' ' -f1)
  if [ -z "$verdict" ]; then
    echo "FAIL row_bit_check: the comparison with the bit forced in the $place gave no verdict"
    status=1
  elif [ "$verdict" != "${wanted[$place]}" ]; then
    echo "FAIL row_bit_check: bit $bit forced in the $place gave $verdict, expected ${wanted[$place]}"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS row_bit_check: bit $bit of the sum row changes no registered field, and the comparison sees a change"
fi
exit $status
