#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 crb_part|crb_top OUTPUT_DIR NETLIST..." >&2
  exit 2
fi
design=$1
out=$2
shift 2
netlists=("$@")
here=$(cd "$(dirname "$0")" && pwd)
export TMPDIR=/tmp

case $design in
  crb_part) chains=2 ;;
  crb_top) chains=8 ;;
  *) echo "scan shift: unknown design $design" >&2; exit 2 ;;
esac
for netlist in "${netlists[@]}"; do
  test -s "$netlist" || { echo "scan shift: no netlist $netlist" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# The standard cells come from the typical Liberty. The SRAMs are empty stubs, because no
# chain passes through them.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=()
for name in $(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u); do
  srams+=("$libs/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib")
done
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $stdcell; write_verilog -noattr $out/cells.v"
sram_read=""
for lib in "${srams[@]}"; do
  sram_read="$sram_read read_liberty -lib $lib;"
done
yosys -q -l "$out/srams.log" -p "$sram_read write_verilog -noattr -blackboxes $out/srams.v"

# SCAN FLOP COUNT
yosys -l "$out/count.log" -p "read_liberty -lib $stdcell; $sram_read read_verilog ${netlists[*]}; \
  hierarchy -check -top $design; flatten; select -count t:sg13g2_sdf*; select -count t:sg13g2_dllrq*" > /dev/null
counts=($(grep -o '^[0-9]* objects' "$out/count.log" | cut -d' ' -f1))
if [ ${#counts[@]} -ne 2 ] || [ "${counts[0]}" -eq 0 ]; then
  echo "scan shift: no scan flops counted in ${netlists[*]}" >&2
  exit 1
fi
flops=${counts[0]}
echo "scan shift: $design, $flops scan flops, ${counts[1]} lock-up latches, $chains chains"

# BUILD AND SHIFT
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb -GCHAINS=$chains -GBITS=$((flops + 128)) \
  -CFLAGS -O1 --Mdir "$out/obj" \
  "$out/cells.v" "$out/srams.v" "$here/sg13g2_slgcp_1.v" "${netlists[@]}" \
  "$here/${design}_dut.sv" "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "scan shift: build failed" >&2; exit 1; }
"$out/obj/Vscan_shift_tb" +flops=$flops | tee "$out/shift.log"
