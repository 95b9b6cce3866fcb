#!/usr/bin/env bash
# Runs make targets in order and prints one verdict line each and a total.
# A target written as +NAME starts in the background and is waited for at the end.
set -u
log_dir=${CHECK_LOG_DIR:-build/check}
mkdir -p "$log_dir"
passed=0
failed=0
background=()

verdict() {
    local target=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        printf 'PASS  %-16s %5d s\n' "$target" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-16s %5d s  (%s)\n' "$target" "$seconds" "$log_dir/$target.log"
        tail -15 "$log_dir/$target.log" | sed 's/^/      /'
    fi
}

for step in "$@"; do
    target=${step#+}
    if [ "$step" != "$target" ]; then
        ( start=$SECONDS; make "$target" > "$log_dir/$target.log" 2>&1; echo "$? $((SECONDS - start))" > "$log_dir/$target.status" ) &
        background+=("$target:$!")
        continue
    fi
    start=$SECONDS
    make "$target" > "$log_dir/$target.log" 2>&1
    verdict "$target" $? $((SECONDS - start))
done

for entry in "${background[@]}"; do
    target=${entry%%:*}
    wait "${entry##*:}"
    if [ -f "$log_dir/$target.status" ]; then
        read -r status seconds < "$log_dir/$target.status"
    else
        status=1
        seconds=0
    fi
    verdict "$target" "$status" "$seconds"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
