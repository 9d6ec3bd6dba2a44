#!/usr/bin/env bash
# ============================================================================
# reset_x_fault.sh : RTL copy whose bus ready register has no reset
# ============================================================================

set -euo pipefail

target=$1
shift
mkdir -p "$target"
for file in "$@"; do
  mkdir -p "$target/$(dirname "$file")"
  cp "$file" "$target/$file"
done

# The reset branch of the transfer control drops its ready <= 1'b0.
regs=$target/rtl/ebro_ahb_regs.sv
sed -i "/if (!rst_n) begin/,/end else/{/^\s*ready\s*<= .*;\s*$/d}" "$regs"
removed=$(diff rtl/ebro_ahb_regs.sv "$regs" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
  echo "reset_x_fault: $removed lines changed in ebro_ahb_regs.sv, 1 expected" >&2
  exit 1
fi
diff rtl/ebro_ahb_regs.sv "$regs" || true
