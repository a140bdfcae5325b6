#!/usr/bin/env bash
# usage: eco/1/netlist_json.sh NETLIST.v SLICE_LIB OUT.json
set -euo pipefail
netlist=$1
slice_lib=$2
out=$3
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

script=$(mktemp)
trap 'rm -f "$script"' EXIT
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    echo "read_liberty -lib $(ls $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)" >> "$script"
  done
  echo "read_liberty -lib $(ls $lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)" >> "$script"
done
cat >> "$script" <<END
read_liberty -lib $lib/fakeram7_256x256.lib
read_liberty -lib $slice_lib
read_verilog $netlist
hierarchy -top kiamara_dmm
setattr -mod -unset keep_hierarchy *
flatten -separator /
write_json $out
END
yosys -q -s "$script"
