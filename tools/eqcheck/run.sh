#!/bin/bash
set -euo pipefail

build=$1
level=$2
netlist=$3
shift 3
read -ra libs <<< "$SYNTH_LIBS"
test -f "$netlist" || { echo "equivalence: no netlist $netlist" >&2; exit 1; }

# eqcheck refuses a path through a symbolic link and inputs in its own folder
dir=$(realpath -m "$build")/$level/equiv
rm -rf "$dir"
mkdir -p "$dir/in"

# the ECO'd top is the cluster under another build folder
top=${level%_eco}

# clocks and resets
extra=()
case $top in
  gba_slice)
    clocks="'clk'"
    extra+=("reset: {rst_n: 0}" "reset_cycles: 2")
    ;;
  gba_cluster)
    # with two clocks the pulse guard is off; crossings are left to the sign-off crossing check
    clocks="'clk', 'pclk'"
    extra+=("reset: {rst_n: 0, presetn: 0}" "reset_cycles: 8" "control_rule: off")
    ;;
  *)
    echo "equivalence: unknown level $level" >&2
    exit 1
    ;;
esac

# reference
# a netlist with scan flops is compared with scan_en held at 0 and without scan_out,
# which the RTL ties low until the chains are stitched
scan=0
if grep -q 'SDF[HL]x' "$netlist"; then
  scan=1
  extra+=("constants: {scan_en: 0}")
fi
options=()
for lib in "${libs[@]}"; do
  options+=(--lib "$lib")
done
if [ "$top" = gba_cluster ]; then
  options+=(--blackbox gba_slice)
fi
if [ $scan = 1 ]; then
  options+=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${options[@]}" --findings "$dir/in/findings.txt" \
  -o "$dir/in/reference.v" "$@" > "$dir/reference.log" 2>&1 \
  || { tail -20 "$dir/reference.log"; exit 1; }
# where the RTL leaves a value open (an x, a read past an end, a full or parallel case),
# any value of the netlist passes there, as in the sign-off equivalence check
golden_x=free
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/findings.txt" || true)
if [ -n "$open_values" ]; then
  echo "equivalence: the RTL leaves values open, compared as don't-care:"
  echo "$open_values"
  golden_x=dont_care
fi

# netlist
if [ $scan = 1 ]; then
  perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$1 scan_out;/' \
    "$netlist" > "$dir/in/netlist.v"
else
  cp "$netlist" "$dir/in/netlist.v"
fi
# the synthesis stages guide the search, also for a netlist of the layout
stages=$build/$level/synth/stages
if [ -d "$(dirname "$netlist")/stages" ]; then
  stages=$(dirname "$netlist")/stages
fi
if [ -d "$stages" ]; then
  cp -r "$stages" "$dir/in/stages"
fi

# job
lib_list=$(printf "'%s', " $(realpath "${libs[@]}"))
sed -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|${EQUIV_BUDGET_S:-1800}|" \
  "$(dirname "$0")/job.yaml.in" > "$dir/job.yaml"
if [ ! -d "$dir/in/stages" ]; then
  sed -i '/^hints:/d' "$dir/job.yaml"
fi
for line in "${extra[@]}"; do
  echo "$line" >> "$dir/job.yaml"
done

# only exit 0 is a proof; 2 (no answer) can hide a real difference
start=$(date +%s)
status=0
(cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict' "$dir/run.log" || tail -5 "$dir/run.log"
echo "equivalence $level: $netlist, scan $scan, exit $status, $(( $(date +%s) - start )) s"
exit $status
