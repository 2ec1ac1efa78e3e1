#!/bin/bash
set -euo pipefail

work=$(realpath -m "$SIM_DIR")
mkdir -p "$work/cells"

# cell models
# the kit ships RVT models only, so the LVT and SLVT cells are copied from them at run time. Flop and
# latch outputs get 10 ps, so that with zero-delay gates no flop can see data launched by the same
# edge through a deeper branch of the clock tree.
models=$PLATFORM_DIR/verilog/stdcell
for model in "$models"/asap7sc7p5t_*.v; do
  name=$(basename "$model" .v)
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$model" > "$work/cells/$name.v"
  for flavour in L SL; do
    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      "$work/cells/$name.v" > "$work/cells/${name}_$flavour.v"
  done
done
delayed=$(grep -c 'buf #0.01' "$work/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" || true)
if [ "$delayed" -lt 20 ]; then
  echo "four_state: only $delayed flop and latch outputs delayed in the SEQ models"
  exit 1
fi

# physical cells without pins
{
  for flavour in R L SL; do
    for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 TAPCELL_WITH_FILLER; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$flavour"
    done
  done
} > "$work/cells/physical.v"

{
  for define in ${SIM_DEFINES:-}; do echo "+define+$define"; done
  for file in $SIM_FILES; do realpath "$file"; done
  ls "$work"/cells/*.v
} > "$work/files.f"

cd "$work"
status=0
poppy sim -f files.f --top "$SIM_TOP" --seed "${SIM_SEED:-1}" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" +seed="${SIM_SEED:-1}" ${SIM_PLUSARGS:-} \
  > sim.log 2>&1 || status=$?
tail -n "${SIM_TAIL:-60}" sim.log
if [ $status -ne 0 ]; then
  echo "four_state: the simulator ended with $status, see $work/sim.log"
  exit 1
fi
if ! grep -q '^RESULT PASS' sim.log; then
  echo "four_state: no passing result in $work/sim.log"
  exit 1
fi
