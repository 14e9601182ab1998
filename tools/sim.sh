#!/bin/bash
# usage: sim.sh OUT_DIR TOP VERDICT [-v LIBRARY | -f PLUSARG_FILE | +ARG | FILE]...
# exit 0 on "VERDICT PASS" without simulator errors, 1 on "VERDICT FAIL", 2 on no verdict
set -uo pipefail

out=$1
top=$2
verdict=$3
shift 3
mkdir -p "$out"
log=$out/sim.log
: > "$log"

# option file: sources as given, -v libraries kept as options
list=$out/files.f
: > "$list"
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    -v) printf -- '-v %s\n' "$2" >> "$list"; file=$2; shift 2 ;;
    -f) file=$2; [ -f "$file" ] && mapfile -t -O ${#plusargs[@]} plusargs < <(grep '^+' "$file"); shift 2 ;;
    +*) plusargs+=("$1"); file=; shift ;;
    *) printf '%s\n' "$1" >> "$list"; file=$1; shift ;;
  esac
  if [ -n "$file" ] && [ ! -f "$file" ]; then
    echo "sim: $file is missing" | tee -a "$log"
    exit 2
  fi
done

# the kit's models run with their timing blocks off, from X
options=(-nospecify -DFUNCTIONAL --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}")
[ -n "${SIM_VCD:-}" ] && options+=(-vcd "$out/$top.vcd")
[ -n "${SIM_X_INITIAL:-}" ] && options+=(--x-initial "$SIM_X_INITIAL")
echo "poppy sim ${options[*]} -f $list ${plusargs[*]}" > "$out/command"
timeout "${SIM_TIMEOUT:-1800}" poppy sim "${options[@]}" -f "$list" "${plusargs[@]}" >> "$log" 2>&1
status=$?

if [ $status -eq 0 ] && grep -qx "$verdict PASS" "$log" && ! grep -q '^ERROR' "$log"; then
  exit 0
fi
grep -E '^ERROR|^unknown|FAIL' "$log" | head -n 40
if grep -q "$verdict FAIL" "$log"; then
  exit 1
fi
case $status in
  124) echo "sim: $top did not finish within ${SIM_TIMEOUT:-1800} s" ;;
  *) echo "sim: $top gave no verdict (exit $status), see $log" ;;
esac
exit 2
