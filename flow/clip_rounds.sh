#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clip_rounds.sh : the clip ECO's last repair rounds (flow/clip_last.tcl),
# each in a session of its own, keeping the best routed database
# ----------------------------------------------------------------------------
# Usage: flow/clip_rounds.sh CLIP_DIR BASE_DIR ROUNDS
#
# Round 1 always stands. Before each later round the files that a round
# writes are copied aside; when that round's worst slack, the lesser of
# extracted setup and hold, comes out worse than the one it read (run r25,
# when each round routed every signal net again: round 3 read -0.068 ns of
# setup and left -0.115 ns), the copies go back and no further round
# runs, since the next round would read the same files and repeat the
# rejected one. A round that finds nothing to repair ends the
# loop too. Every decision is appended to CLIP_DIR/reports/clip_last.txt.
set -euo pipefail
clip=$1
base=$2
rounds=$3
report=$clip/reports/clip_last.txt
keep=$clip/round_keep
files=(6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds 6_final.lyt
       reports/scan_chains.txt reports/clip_electrical.txt)

# The figures a round printed: "last repair N reads: setup S ns, hold H ns"
# and "extracted after last repair N: setup S ns, hold H ns"; a line that
# is missing or that doesn't parse stops the loop with an error
figure() {  # pattern field
    local line
    line=$(grep -E "$1" "$report" | tail -1) || { echo "clip_rounds: no line '$1' in $report" >&2; exit 1; }
    [[ $line =~ setup\ (-?[0-9]+\.[0-9]+)\ ns,\ hold\ (-?[0-9]+\.[0-9]+)\ ns ]] ||
        { echo "clip_rounds: unparsed line '$line'" >&2; exit 1; }
    if [[ $2 == setup ]]; then echo "${BASH_REMATCH[1]}"; else echo "${BASH_REMATCH[2]}"; fi
}
worse() {  # a b: a < b
    python3 -c "import sys; sys.exit(0 if float('$1') < float('$2') else 1)"
}
lesser() {  # a b: the smaller
    python3 -c "print(min(float('$1'), float('$2')))"
}

for ((round = 1; round <= rounds; round++)); do
    if ((round > 1)); then
        rm -rf "$keep"
        mkdir -p "$keep/reports"
        for file in "${files[@]}"; do cp "$clip/$file" "$keep/$file"; done
    fi
    log=$clip/logs/6_2_clip_last_$round.log
    ROUND=$round BUILD_DIR=$clip BASE_DIR=$base openroad -exit -no_init flow/clip_last.tcl > "$log" 2>&1 ||
        { tail -20 "$log"; exit 1; }
    read_setup=$(figure "^last repair $round reads:" setup)
    read_hold=$(figure "^last repair $round reads:" hold)
    if ! grep -q "^extracted after last repair $round:" "$report"; then
        # clip_last.tcl repairs whenever setup misses, so a round without
        # an extraction must have read a met setup
        if worse "$read_setup" 0; then
            echo "clip_rounds: round $round read setup $read_setup ns and printed no extraction" >&2
            exit 1
        fi
        echo "round $round: nothing to repair, last round" >> "$report"
        break
    fi
    setup=$(figure "^extracted after last repair $round:" setup)
    hold=$(figure "^extracted after last repair $round:" hold)
    if ((round > 1)) && worse "$(lesser "$setup" "$hold")" "$(lesser "$read_setup" "$read_hold")"; then
        for file in "${files[@]}"; do cp "$keep/$file" "$clip/$file"; done
        echo "round $round not kept: setup $setup ns, hold $hold ns against $read_setup and $read_hold ns read; round $((round - 1))'s files stand" >> "$report"
        break
    fi
    if ! worse "$setup" 0 && ! worse "$hold" 0; then
        echo "round $round: setup and hold met, last round" >> "$report"
        break
    fi
done
rm -rf "$keep"
