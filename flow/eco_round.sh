#!/bin/sh
# ECO round: level, input database, output database, log name, threads, repair, hold repair,
# full route
# A round that the router stops on a pin without an access point (DRT-1231) names the
# pin's cell and is run again in a new session, four times in all. A round whose repairs
# cannot be routed is then run once more without them, which keeps its input as it is.
# Any other stop fails the stage.
level=$1
input=$2
output=$3
name=$4
threads=$5
full_route=$8
dir=build/$level

round() {
  ECO_INPUT=$input ECO_OUTPUT=$output ECO_REPAIR=$1 ECO_HOLD_REPAIR=$2 ECO_FULL_ROUTE=$full_route LEVEL=$level THREADS=$threads \
    /usr/bin/time -a -o $dir/runtime.txt -f "$name %e s" \
    openroad -exit -no_init -threads $threads -log $dir/$name.log flow/eco.tcl > $dir/$name.out 2>&1
}

rm -f $dir/${output}_blocked.txt $dir/${name}_attempt*.log $dir/${name}_repair.log
for attempt in 1 2 3 4; do
  round $6 $7 && exit 0
  grep -q '^eco route stopped at' $dir/$name.log || break
  cp $dir/$name.log $dir/${name}_attempt$attempt.log
done
grep -E '^(Error|\[ERROR)' $dir/$name.out
if ! grep -q -E '^\[ERROR DRT-|^eco route (left|stopped at)' $dir/$name.log; then
  echo "ECO round $name of $level stopped, not in the router"
  exit 1
fi
cp $dir/$name.log $dir/${name}_repair.log
round 0 0
