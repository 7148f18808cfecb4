#!/bin/sh
# Prove a gate netlist of one level equal to its RTL with eqcheck
#   prove.sh LEVEL NETLIST SYNTH_DIR WORK_DIR RTL..
# LEVEL names the job template beside this script. SYNTH_DIR holds the
# libraries list and the hints of that level's synthesis. Exit 0 only on a pass.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
level=$1
netlist=$2
synth=$3
work=$4
shift 4
: "${SYNTH:=gatesyn}" "${EQUIV:=eqcheck}" "${THREADS:=4}"

# The checker refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# Reference without the scan outputs, which the RTL ties low
libs=""
liberty=""
for lib in $(cat "$synth/libraries.txt"); do
    libs="$libs --lib $lib"
    liberty="$liberty${liberty:+, }'$lib'"
done
boxes=""
if [ "$level" = tevel_ucm ]; then boxes="--blackbox ucm_bank"; fi
$SYNTH ref --top "$level" $libs $boxes --threads "$THREADS" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# An x of the RTL (a read past an end, an assigned x) lets any value pass
# there, as the reference's findings ask; a z is not expected at all.
golden_x=free
if grep -Eq '^z\b' "$work/in/ref.found"; then
    echo "prove.sh: the reference holds z:" >&2
    grep -E '^z\b' "$work/in/ref.found" >&2
    exit 1
fi
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "prove.sh: golden_x: dont_care for these findings of the reference:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"
fi

# Netlist with scan taken off, and the synthesis hints with their stages
python3 "$here/scan_off.py" "$level" < "$netlist" > "$work/in/net.v"
cp -r "$synth/hints" "$work/in/hints"

# The hints name the job keys they rely on (clock_gates: as_enables where
# synthesis inferred gates), and the template must already hold each one.
sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" | tr ',' '\n' |
    sed 's/^ *//; s/ *$//; /^$/d' > "$work/in/keys.txt"
while read -r key; do
    if ! grep -qx "$key" "$here/$level.yaml"; then
        echo "prove.sh: the hints need '$key', which $level.yaml lacks" >&2
        exit 1
    fi
    echo "prove.sh: the hints need '$key'"
done < "$work/in/keys.txt"

sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$THREADS|" -e "s|@GOLDEN_X@|$golden_x|" "$here/$level.yaml" > "$work/job.yaml"
cd "$work"
$EQUIV --config job.yaml
