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
rm -rf "$work/in" "$work"/job*.yaml "$work"/run*.log "$work"/report*.json "$work"/eqcheck*.log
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

# ONE RUN PER TEST MODE
# Only exit 0 passes. Every other code, no answer included, fails the target.
cd "$work"
status=0
for mode in functional:0 test:1; do
  name=${mode%%:*}
  sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|${THREADS:-8}|" \
    -e "s|@MODE@|$name|g" -e "s|@TEST_MODE@|${mode##*:}|" "$here/tools/eqcheck/job.yaml.in" > "job.$name.yaml"
  result=0
  eqcheck --config "job.$name.yaml" > "run.$name.log" 2>&1 || result=$?
  grep -h "Verdict" "run.$name.log" || tail -5 "run.$name.log"
  echo "equivalence $top, $name mode: exit $result ($( [ $result -eq 0 ] && echo equivalent || echo 'not proved' ))"
  [ $status -ne 0 ] || status=$result
done
exit $status
