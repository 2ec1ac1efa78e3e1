#!/bin/bash
set -euo pipefail

work=$(realpath -m "$BUILD/$LEVEL/eqcheck")
synth=$(realpath "$BUILD/$LEVEL/synth")
rm -rf "$work"
mkdir -p "$work/in"

nldm=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=($nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
         $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
         $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz)
done
libs+=($nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib)

# reference from the RTL, without the scan outputs, which the RTL ties low and the chains drive
boxes=()
for box in $BOXES; do
  boxes+=(--blackbox "$box")
done
gatesyn ref --top "$LEVEL" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $RTL

# netlist from the layout, without the scan outputs
case "$NETLIST" in
  *.def)
    lefs=($PLATFORM_DIR/lef/asap7_tech_1x_201209.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
          $PLATFORM_DIR/lef/fakeram_256x64.lef $PLATFORM_DIR/lef/fakeram_256x128.lef $BOX_LEFS)
    {
      for lef in "${lefs[@]}"; do echo "read_lef $lef"; done
      echo "read_def $NETLIST"
      echo "write_verilog $work/in/layout.v"
    } > "$work/in/layout.tcl"
    openroad -no_init -exit "$work/in/layout.tcl" > "$work/in/layout.log" 2>&1
    layout=$work/in/layout.v
    ;;
  *)
    layout=$NETLIST
    ;;
esac
python3 - "$layout" "$work/in/net.v" "$LEVEL" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in head.group(1).split(',') if port.strip() != 'scan_out']
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit('no scan_out output in ' + source)
open(target, 'w').write(text)
PY

cp -r "$synth/stages" "$work/in/stages"

# an x of the RTL may take any value where the reference reports one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

quote() { local first=1; for word in "$@"; do [ $first -eq 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; }
sed -e "s|@TOP@|$LEVEL|" -e "s|@LIBS@|$(quote "${libs[@]}")|" -e "s|@CLOCKS@|$(quote $CLOCKS)|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@IGNORED@|'TAPCELL_*', 'FILLER*', 'DECAP*'|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" -e "s|@THREADS@|${EQUIV_THREADS:-4}|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$work/job.yaml"
if [ $(echo $CLOCKS | wc -w) -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
