#!/usr/bin/env bash
# Runs every CI step, even after a failure, and closes with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'pass  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        printf 'FAIL  %-28s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log_dir/$name.log"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off step passes on PASS, on PARTIAL (checks left out by --only) and on OPEN (every miss is in signoff/pending)
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

step top-function        verdict "$log_dir/top-function.out" signoff run signoff/tsb_top.toml --only "$CI_FUNCTION_CHECKS" --out "$log_dir/signoff-top-function"
step group-lock-design   verdict "$log_dir/group-lock-design.out" signoff run signoff/link_group.toml --only lock,design --out "$log_dir/signoff-group-design"
step group-flow          make --no-print-directory ci-flow
step top-early           make --no-print-directory ci-top-early
step reset-four-state    make --no-print-directory -f tools/poppy.mk POPPY_DIR=build/ci/poppy poppy-reset-x

# Release 1.3: the patch on a copy of the sources, and the patched bench on the patched RTL
change_function() {
    make --no-print-directory eco-src &&
        verdict "$log_dir/change-function.out" signoff run signoff/link_group_timeout.toml --only lock,design,bench --out "$log_dir/signoff-change-function"
}
step change-function     change_function

echo "ci steps:${failures:- none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
