#!/bin/bash
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: run.sh TOP NETLIST WORK_DIR \"LIBERTY...\" \"RTL...\"" >&2
  exit 2
fi
top=$1
netlist=$2
libs=$4
rtl=$5
here=$(pwd)

# eqcheck refuses paths through symbolic links and inputs in its own folder
case "$3" in
  build/*) ;;
  *) echo "run.sh: the work folder must lie under build/, not $3" >&2; exit 2 ;;
esac
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done

# REFERENCE
# The scan outputs exist only once the chains are stitched, so they come off both designs.
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# NETLIST
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
grep -q "scan_out" "$work/in/net.v" && ! grep -qE "output +(\[[0-9]+:[0-9]+\] +)?scan_out" "$work/in/net.v"

# Hints from synthesis guide the search only.
cp -r "$(dirname "$netlist")/synth/stages" "$work/in/stages" 2>/dev/null || mkdir -p "$work/in/stages"

# An x in the reference may take any value only where the findings name one.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/findings.txt"; then
  golden_x=dont_care
fi

liberty=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|${THREADS:-8}|" \
  "$here/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Only exit 0 passes. Every other code, no answer included, fails the target.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence $top: exit $status ($( [ $status -eq 0 ] && echo equivalent || echo 'not proved' ))"
exit $status
