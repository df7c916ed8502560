#!/usr/bin/env bash
# usage: signoff_steps.sh FOLDER STEP... where STEP is name:needs:target, needs a comma list
# Each step is a make target, started once every step that it needs has passed and
# fewer than SIGNOFF_JOBS steps run. A step whose needs failed is not run and fails.
# A need written NAME~ asks only that NAME has ended, whatever its result: a top's
# sign-off then still runs, and reports its own items, when its partition's does not pass.
# A step that passes with an open item counts as open, so not as passed.
set -u

folder=$1
shift
jobs_allowed=${SIGNOFF_JOBS:-3}
make_flags=${SIGNOFF_MAKE_FLAGS:-}
mkdir -p "$folder/steps"
rm -f "$folder/steps.txt"

declare -a order=()
declare -A needs=() target=() state=() pid=() started=()
for step in "$@"; do
    IFS=: read -r name wanted goal <<< "$step"
    order+=("$name")
    needs[$name]=${wanted//,/ }
    target[$name]=$goal
    state[$name]=waiting
done

record() {
    local name=$1 result=$2
    state[$name]=$result
    printf '%-4s %-24s %6d s  %s\n' "$result" "$name" $(( $(date +%s) - started[$name] )) \
        "$folder/steps/$name.log" | tee -a "$folder/steps.txt"
}

running=0
while :; do
    # finished steps
    for name in "${order[@]}"; do
        [ "${state[$name]}" = running ] || continue
        kill -0 "${pid[$name]}" 2> /dev/null && continue
        if wait "${pid[$name]}"; then
            result=PASS
            grep -qE '^(SIGNOFF OPEN|OPEN:)' "$folder/steps/$name.log" && result=OPEN
        else
            result=FAIL
        fi
        running=$(( running - 1 ))
        record "$name" $result
    done

    # steps that can start, or never will
    waiting=0
    for name in "${order[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        missing=""
        for need in ${needs[$name]}; do
            ended=0
            if [ "${need%\~}" != "$need" ]; then
                need=${need%\~}
                ended=1
            fi
            case ${state[$need]:-unknown} in
                PASS) ;;
                FAIL|OPEN) [ $ended = 1 ] || missing="$missing $need" ;;
                unknown) echo "step $name needs unknown step $need"; missing="$missing $need" ;;
                *) ready=0 ;;
            esac
        done
        if [ -n "$missing" ]; then
            started[$name]=$(date +%s)
            echo "not run: the step$missing did not pass" > "$folder/steps/$name.log"
            record "$name" FAIL
            continue
        fi
        waiting=$(( waiting + 1 ))
        if [ $ready = 1 ] && [ $running -lt "$jobs_allowed" ]; then
            started[$name]=$(date +%s)
            make --no-print-directory $make_flags ${target[$name]} > "$folder/steps/$name.log" 2>&1 &
            pid[$name]=$!
            state[$name]=running
            running=$(( running + 1 ))
            waiting=$(( waiting - 1 ))
        fi
    done

    [ $running = 0 ] && [ $waiting = 0 ] && break
    sleep 5
done

failed=""
for name in "${order[@]}"; do
    [ "${state[$name]}" = PASS ] || failed="$failed $name"
done
if [ -n "$failed" ]; then
    echo "make signoff: not passed:$failed"
    exit 1
fi
echo "make signoff: every step passed"
