#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)

# KIT_DIR and SYNC_FILE can name stand-ins while the kit wrappers or the synchronizer are missing.
kit_dir=${KIT_DIR:-$root/rtl/kit/ihp}
sync_file=${SYNC_FILE:-$root/rtl/dar_sync.sv}
work=${WORK_DIR:-$root/build/unit/dar_ctrl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=""
cell_models=""
if [ "$kit_dir" = "$root/rtl/kit/ihp" ]; then
  models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  cell_models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
fi

for file in "$kit_dir/dar_ram_dir.sv" "$kit_dir/dar_clk_gate.sv" "$sync_file" $models $cell_models; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    exit 1
  fi
done

sources="$root/rtl/dar_pkg.sv $sync_file $kit_dir/dar_ram_dir.sv $kit_dir/dar_clk_gate.sv $models
  $root/rtl/top/dar_apb.sv $root/rtl/top/dar_regs.sv $root/rtl/top/dar_alloc.sv
  $root/rtl/top/dar_dir.sv $root/rtl/top/dar_recport.sv $root/rtl/top/dar_ctrl.sv"

mkdir -p "$work"

# The package holds constants for the whole die, most of them unused here. The memory models are the PDK's own.
cat > "$work/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/dar_pkg.sv"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN
VLT

# LINT
# The cell models come last, because their timescale would otherwise hold for
# every file after them.
verilator --lint-only -Wall --timescale 1ps/1ps --top-module dar_ctrl "$work/lint.vlt" $sources $cell_models

# SIMULATION
verilator --binary --timing --assert --timescale 1ps/1ps -j 4 --top-module dar_ctrl_tb -Mdir "$work/obj" \
  "$work/lint.vlt" $sources "$root/tests/unit/dar_ctrl_tb.sv" $cell_models > "$work/build.log"
"$work/obj/Vdar_ctrl_tb" | tee "$work/sim.log"
grep -q '^PASS$' "$work/sim.log"
