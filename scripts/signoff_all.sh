#!/bin/sh
# Full build and sign-off
# Every step runs even when an earlier check fails, so that one pass shows every open item. The
# layout steps stop the run, because nothing after them has an input.
set -u
make=${MAKE:-make}
log=build/signoff/steps-${FLOW_VARIANT:-base}.log
mkdir -p build/signoff
: > "$log"
start=$(date +%s)
failed=""

# Run one make target and record its result and time
step() {
  begin=$(date +%s)
  echo "signoff_all: make $*"
  if $make --no-print-directory "$@"; then
    result=pass
  else
    result=FAIL
    failed="$failed $1"
  fi
  printf '%-24s %-5s %6d s\n' "$1" "$result" $(( $(date +%s) - begin )) | tee -a "$log"
  [ "$result" = pass ]
}

# Build the layout and the views
variant=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/tunduru_l1d/$variant
if [ "${LAYOUT:-}" = keep ]; then
  echo "signoff_all: layout of $variant taken as built"
  [ -f "$results/6_final.odb" ] || { echo "signoff_all: $results/6_final.odb is missing"; exit 1; }
else
  # Build the layout on 14 threads, a fixed count, so that a rebuild repeats it exactly
  step final NUM_CORES=14 || { echo "signoff_all: the layout did not build"; exit 1; }
fi

# Start the sign-off command beside the views and the project's own checks
# It writes its figures to runs/signoff.csv unless SIGNOFF_FLAGS says otherwise. It runs on 8
# threads and the checks on 2 or 3, so the two together keep a 15-core machine busy.
signoff_log=build/signoff/run-signoff-$variant.log
signoff_begin=$(date +%s)
( $make --no-print-directory run-signoff SIGNOFF_FLAGS="${SIGNOFF_FLAGS---record}" > "$signoff_log" 2>&1; echo $? > "$signoff_log.status" ) &
signoff_job=$!

step views

# Run the project's own checks
# The floorplan check reads the placed database, where utilization is judged against its 52% target.
step check-floorplan FLOORPLAN_ODB=$results/3_place.odb
for target in check-shares check-resets check-power-sources check-reset-x check-scan check-power power-report check-views; do
  step $target
done

# Wait for the sign-off command
wait $signoff_job
if [ "$(cat "$signoff_log.status" 2>/dev/null)" = 0 ]; then
  result=pass
else
  result=FAIL
  failed="$failed run-signoff"
fi
printf '%-24s %-5s %6d s\n' run-signoff "$result" $(( $(date +%s) - signoff_begin )) | tee -a "$log"
tail -3 "$signoff_log"

total=$(( $(date +%s) - start ))
printf '%-24s %-5s %6d s\n' total "" $total | tee -a "$log"
if [ -n "$failed" ]; then
  echo "signoff_all: failed:$failed"
  exit 1
fi
echo "signoff_all: all steps passed"
