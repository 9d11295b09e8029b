#!/usr/bin/env bash
# Port probe P1: builds port_probe.sv over the RTL with Verilator and runs each
# case at both clock periods; writes build/probes/P1/port_probe.log.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
cd "$repo"
make build/tbh/cells/kit_cells.v >/dev/null
work=build/probes/P1
mkdir -p $work
printf '%s\n' build/tbh/cells/kit_cells.v scripts/scan_shift/clock_gate_cells.v \
  $(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') \
  tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v "$here/port_probe.sv" > $work/files.f
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module port_probe \
  -f $work/files.f -Mdir $work/obj -j 4 > $work/build.log 2>&1
run() { echo "+period_ns=$1 ${*:2}"; $work/obj/Vport_probe +period_ns="$@" | grep -E '^(window|pressure|slice|fill|status|thresh|counters|ERROR|port_probe)'; }
{
  echo "Written by runs/probes/P1/run.sh: port_probe at commit $(git rev-parse --short HEAD)"
  for p in 0.8 0.8889; do
    run $p +case=window
    run $p +case=pressure
  done
  for o in 0 1; do for s in 272 274 276; do run 0.8 +case=fill +offset=$o +start=$s; done; done
  for s in 278 280 282; do run 0.8 +case=status +start=$s; done
  for s in 400 402; do run 0.8 +case=thresh +start=$s; done
  for s in 600 601; do for o in 0 1 2 3; do run 0.8 +case=counters +start=$s +offset=$o; done; done
} > $work/port_probe.log
cat $work/port_probe.log
