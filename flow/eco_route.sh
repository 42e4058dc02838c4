#!/bin/bash
# Route the nets of a patched DEF in passes
# usage: [ECO_FIRST_PASS=N] [ECO_SIGNAL_LAYERS=.. ECO_CLOCK_LAYERS=..] eco_route.sh PATCHED_DEF OUT_DEF WORK_PREFIX THREADS LEF...
#
# The first pass holds every routed net and stops after the guide-tile iterations, because
# the stubborn-tile iterations took the partition's session past 44 GB. Each later pass also
# releases the nets that the violations left by the earlier passes name or touch; a violation
# can name a held net that only a later pass sees, so there are up to four passes, and the
# fourth also releases the neighbours within 1 um of the third pass's violations. The last
# pass must end without violations.
set -euo pipefail

patched=$1
out=$2
work=$3
threads=$4
shift 4
lefs="$*"
script_dir=$(dirname "$0")
# The partition routes on M2 to M6 (clocks M4 to M6); the top names its own layers
signal_layers=${ECO_SIGNAL_LAYERS:-M2-M6}
clock_layers=${ECO_CLOCK_LAYERS:-M4-M6}
tech_lef=$1

route_pass() {
  local pass=$1 def_in=$2 reports=$3
  shift 3
  echo "eco route pass $pass: from $def_in"
  if [ -z "$reports" ]; then
    python3 "$script_dir/common/def_wires.py" hold "$def_in" "$tech_lef" "${work}_hold$pass.tcl"
  else
    python3 "$script_dir/common/def_wires.py" hold "$def_in" "$tech_lef" "${work}_hold$pass.tcl" \
      "$reports" 0
  fi
  env "$@" ECO_LEFS="$lefs" ECO_DEF_IN="$def_in" ECO_HOLD="${work}_hold$pass.tcl" \
    ECO_DEF_OUT="${work}_routed$pass.def" ECO_SIGNAL_LAYERS="$signal_layers" ECO_CLOCK_LAYERS="$clock_layers" \
    /usr/bin/time -f "eco route pass $pass: %e s, %M kB" \
    openroad -no_init -no_splash -exit -threads "$threads" -log "${work}_route$pass.log" \
    "$script_dir/eco_route.tcl"
  python3 "$script_dir/common/def_wires.py" splice "$def_in" "${work}_routed$pass.def" \
    "${work}_routed${pass}_nets.txt" "${work}_spliced$pass.def"
}

# ECO_FIRST_PASS=N resumes at pass N from the files that the earlier passes left
first=${ECO_FIRST_PASS:-1}
if [ "$first" = 1 ]; then
  route_pass 1 "$patched" "" ECO_END_ITER=5 ECO_ALLOW_VIOLATIONS=1
fi
last=1
reports="${work}_routed1_drc.rpt"
for pass in 2 3 4; do
  grep -q "violation type" "${work}_routed${last}_drc.rpt" || break
  if [ "$pass" -lt "$first" ]; then
    reports="$reports,${work}_routed${pass}_drc.rpt"
    last=$pass
    continue
  fi
  if [ "$pass" = 4 ]; then
    # The last pass also releases every net within 1 um of a violation that the third pass
    # left, and it must end without violations. With 1 um around the violations of every
    # pass it released 3,911 nets, more than the first pass routed.
    route_pass 4 "${work}_spliced$last.def" "$reports,${work}_routed${last}_drc.rpt@1" ECO_END_ITER=20
  else
    route_pass "$pass" "${work}_spliced$last.def" "$reports" ECO_END_ITER=20 ECO_ALLOW_VIOLATIONS=1
  fi
  reports="$reports,${work}_routed${pass}_drc.rpt"
  last=$pass
done
cp "${work}_spliced$last.def" "$out"
lists=$(seq -f "${work}_routed%g_nets.txt" 1 "$last" | paste -sd,)
python3 "$script_dir/common/def_wires.py" encode "$out" "$lists" "${work}_wires.tcl"
echo "eco route: $out and ${work}_wires.tcl written after $last passes"
