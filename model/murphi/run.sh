#!/bin/sh
# Build and run the Murphi protocol models with rumur, or their mutants (run.sh mutants).

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/model-check}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mode=${1:-models}
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (Debian package rumur provides rumur)"
    exit 1
  fi
done

mkdir -p "$build"
build=$(cd "$build" && pwd)

# Copy a model, apply its constant edits, then build and run it.
# Sets result to pass, error, timeout or broken, and leaves NAME.log in the build folder.
run_model() {
  name=$1
  source=$2
  shift 2
  cp "$here/$source" "$build/$name.m"
  for edit in "$@"; do
    sed -i "$edit" "$build/$name.m"
  done
  if ! rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" \
        "$build/$name.m" >"$build/$name.rumur.log" 2>&1; then
    result=broken
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        >"$build/$name.cc.log" 2>&1; then
    result=broken
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    result=timeout
  elif [ "$code" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    result=pass
  elif grep -q "error trace\|violated" "$build/$name.log"; then
    result=error
  else
    result=broken
  fi
}

describe() {
  printf '%-34s %-8s %10s states %5ss  %s\n' "$1" "$result" "${states:-?}" "${seconds:-?}" \
    "$(grep -m 1 'failed\|violated\|not hit\|read of undefined' "$build/$1.log" 2>/dev/null \
       | sed 's/^[[:space:]]*//')"
}

# The progress runs check only the liveness property, and so drop the covers: one with
# three hits held behind credits, one with a relock, and one at the full lead with lanes
# that always take words, where a link that jumps back finds later epochs in its buckets.
PROGRESS='s/^  CHECK_PROGRESS : false;/  CHECK_PROGRESS : true;/'
NO_COVERS='/^[[:space:]]*cover "/d'
LEAD3='s/^  LEAD : 4;/  LEAD : 3;/'
THREE_HITS='s/^  HITS : 2;/  HITS : 3;/'
ONE_HIT='s/^  HITS : 2;/  HITS : 1;/'
CALM='s/^  DISTURBANCES : 1;/  DISTURBANCES : 0;/'
FREE_LANES='s/^  FREE_FLOWING_LANES : false;/  FREE_FLOWING_LANES : true;/'

# run_protocol NAME [edits]: the safety run, then the progress runs, up to the first error.
# Sets verdict to pass (all passed), error (one found an error) or fail.
run_protocol() {
  protocol=$1
  shift
  verdict=pass
  for run in safety held relock wide; do
    case $run in
      safety) run_model "$protocol" bucket_protocol.m "$@" ;;
      held)   run_model "${protocol}_progress_held" bucket_protocol.m "$@" \
                "$PROGRESS" "$NO_COVERS" "$LEAD3" "$THREE_HITS" "$CALM" ;;
      relock) run_model "${protocol}_progress_relock" bucket_protocol.m "$@" \
                "$PROGRESS" "$NO_COVERS" "$LEAD3" "$ONE_HIT" ;;
      wide)   run_model "${protocol}_progress_wide" bucket_protocol.m "$@" \
                "$PROGRESS" "$NO_COVERS" "$FREE_LANES" ;;
    esac
    describe "$name"
    if [ "$result" = error ]; then
      verdict=error
      return
    fi
    [ "$result" = pass ] || verdict=fail
  done
}

case $mode in
  models)
    run_protocol bucket_protocol
    [ "$verdict" = pass ] || status=1

    run_model fill_pointer_pipeline fill_pointer_pipeline.m
    describe fill_pointer_pipeline
    [ "$result" = pass ] || status=1
    ;;

  mutants)
    for rule in $(sed -n 's/^  \(RULE_[A-Z_]*\) : true;.*/\1/p' "$here/bucket_protocol.m"); do
      name=bucket_protocol_no_$(echo "$rule" | sed 's/^RULE_//' | tr 'A-Z' 'a-z')
      run_protocol "$name" "s/^  $rule : true;/  $rule : false;/"
      [ "$verdict" = error ] || status=1
    done

    # The writer's late check also catches what the entry check drops, so clear both
    run_protocol bucket_protocol_no_late_checks \
      's/^  RULE_LATE_DROP : true;/  RULE_LATE_DROP : false;/' \
      's/^  RULE_WRITER_LATE_CHECK : true;/  RULE_WRITER_LATE_CHECK : false;/'
    [ "$verdict" = error ] || status=1

    for rule in $(sed -n 's/^  \(RULE_[A-Z_]*\) : true;.*/\1/p' "$here/fill_pointer_pipeline.m"); do
      name=fill_pointer_pipeline_no_$(echo "$rule" | sed 's/^RULE_//' | tr 'A-Z' 'a-z')
      run_model "$name" fill_pointer_pipeline.m "s/^  $rule : true;/  $rule : false;/"
      describe "$name"
      [ "$result" = error ] || status=1
    done
    ;;

  *)
    echo "usage: $0 [models|mutants]  (THREADS, LIMIT in seconds and BUILD may be set)"
    exit 2
    ;;
esac

if [ "$status" -ne 0 ]; then
  echo "FAIL"
else
  echo "PASS"
fi
exit "$status"
