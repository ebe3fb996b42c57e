#!/usr/bin/env bash
# Tries of one eqcheck job side by side: equiv_tries.sh DIR PARALLEL ROUNDS
#
# DIR holds job.yaml and its inputs in DIR/in. Each round starts PARALLEL
# tries of the same job at once, each in a folder of its own (DIR/try_R_K with
# a hard-linked copy of in/, since eqcheck refuses paths through a symbolic
# link and inputs in its working folder). eqcheck's search is randomized, so
# the tries take different paths. The first try that ends with an answer
# decides: exit 0 (a checked certificate) passes, and exit 1 (a difference) or
# a refusal (3 to 5) fails at once; the other tries of the round are then
# stopped. A round in which every try ends without an answer (exit 2) is
# followed by the next, and after the last round the step fails with 2.
# The deciding try's log is copied to DIR/eqcheck.log and its report to
# DIR/report.json.

set -u
dir=$(realpath "$1")
parallel=$2
rounds=$3
cd "$dir" || exit 5
test -f job.yaml && test -d in || { echo "equiv_tries: no job.yaml or in/ in $dir"; exit 5; }

stop_round() {
    for pid in "${pids[@]}"; do
        kill -- "-$pid" 2>/dev/null
    done
    wait 2>/dev/null
}

status=2
for round in $(seq 1 "$rounds"); do
    pids=()
    folders=()
    for k in $(seq 1 "$parallel"); do
        folder=try_${round}_$k
        rm -rf "$folder"
        mkdir -p "$folder"
        cp -al in "$folder/in"
        cp job.yaml "$folder/job.yaml"
        # setsid: each try leads a process group of its own, so that stopping
        # it also stops what it started
        setsid bash -c 'cd "$1" && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $? > status' _ "$folder" &
        pids+=($!)
        folders+=("$folder")
    done
    decided=""
    while [ -z "$decided" ]; do
        sleep 5
        running=0
        for index in "${!folders[@]}"; do
            folder=${folders[$index]}
            if [ -f "$folder/status" ]; then
                code=$(cat "$folder/status")
                if [ "$code" != 2 ] && [ -z "$decided" ]; then
                    decided=$folder
                    status=$code
                fi
            else
                running=$((running + 1))
            fi
        done
        if [ -z "$decided" ] && [ "$running" -eq 0 ]; then
            decided=none
        fi
    done
    for folder in "${folders[@]}"; do
        if [ -f "$folder/status" ]; then
            code=$(cat "$folder/status")
            echo "round $round, $folder: exit $code: $(tail -n 1 "$folder/eqcheck.log" | cut -c1-300)"
        else
            echo "round $round, $folder: stopped once $decided had answered"
        fi
    done
    stop_round
    if [ "$decided" != none ]; then
        cp "$decided/eqcheck.log" eqcheck.log
        [ -f "$decided/report.json" ] && cp "$decided/report.json" report.json
        echo "answered by $decided in round $round of $rounds, exit $status"
        exit "$status"
    fi
    cp "${folders[0]}/eqcheck.log" eqcheck.log
done
echo "no answer in $rounds rounds of $parallel tries, exit 2"
exit 2
