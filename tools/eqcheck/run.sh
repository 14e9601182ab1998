#!/bin/bash
set -euo pipefail
if [ $# -ne 8 ]; then
  echo "usage: run.sh WORK NETLIST SOURCES INCLUDES TOP STAGES LIBS THREADS" >&2
  exit 5
fi
work=$1 netlist=$2 sources=$3 includes=$4 top=$5 stages=$6 libs=$7 threads=$8
here=$(cd "$(dirname "$0")" && pwd)
budget=${EQUIV_BUDGET_S:-1800}

# eqcheck refuses inputs through a link or in its own folder: the inputs go one folder below the real path
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

include_args=()
for dir in $includes; do include_args+=(-I "$dir"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

# reference without the scan outputs, which the RTL ties off and the layout drives from the chains
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "${include_args[@]}" $sources > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 5; }
python3 "$here/drop_port.py" "$netlist" "$top" scan_out "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
  0) echo "eqcheck: $netlist equals the RTL" ;;
  1) echo "eqcheck: $netlist differs from the RTL" ;;
  2) echo "eqcheck: no answer within the budget, which is no pass" ;;
  *) echo "eqcheck: the job could not run (exit $status)" ;;
esac
exit $status
