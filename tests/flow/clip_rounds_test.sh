#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clip_rounds_test.sh : flow/clip_rounds.sh against a stand-in for openroad
# ----------------------------------------------------------------------------
# The stand-in prints the figures that flow/clip_last.tcl prints for each
# round (given here as FIG_<round> = read setup, read hold, extracted setup,
# extracted hold, or "none" for a round without repair) and writes the
# round's number into every file that a round writes. Each case checks
# whose files stand at the end, the exit status and the report's last line;
# two bad inputs (an unparsed figure, a missing extraction after a missed
# setup) must stop the script with an error.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/usr/bin/env bash
v="FIG_$ROUND"
read -r rs rh es eh <<< "${!v}"
report=$BUILD_DIR/reports/clip_last.txt
echo "last repair $ROUND reads: setup $rs ns, hold $rh ns" >> "$report"
[ "$es" = none ] || echo "extracted after last repair $ROUND: setup $es ns, hold $eh ns" >> "$report"
for f in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds 6_final.lyt \
         reports/scan_chains.txt reports/clip_electrical.txt; do
    echo "round $ROUND" > "$BUILD_DIR/$f"
done
STUB
chmod +x "$work/bin/openroad"

failures=0
case_() {  # name expected-status expected-round expected-last-line-pattern
    local name=$1 status=$2 round=$3 pattern=$4
    local clip=$work/$name
    mkdir -p "$clip/reports" "$clip/logs"
    PATH=$work/bin:$PATH flow/clip_rounds.sh "$clip" base 3 > "$clip/out.txt" 2>&1
    local got=$?
    local stands last
    stands=$(cat "$clip/6_final.odb" 2>/dev/null)
    last=$(tail -1 "$clip/reports/clip_last.txt")
    if [ "$got" -eq "$status" ] && [ "$stands" = "round $round" ] && [[ $last =~ $pattern ]]; then
        echo "pass $name"
    else
        echo "FAIL $name: status $got (want $status), '$stands' stands (want round $round), last line '$last'"
        cat "$clip/out.txt"
        failures=$((failures + 1))
    fi
}

# Run r25's figures: round 3 worse than it read, round 2's files stand
FIG_1="-0.874 0.004 -0.473 0.016" FIG_2="-0.473 0.016 -0.068 0.015" FIG_3="-0.068 0.015 -0.115 0.003" \
    case_ worse_round_undone 0 2 "^round 3 not kept"
# Met after round 2: no third round
FIG_1="-0.874 0.004 -0.473 0.016" FIG_2="-0.473 0.016 0.010 0.015" FIG_3="bad" \
    case_ met_ends 0 2 "^round 2: setup and hold met"
# Setup much better at a small hold miss: kept, since the lesser slack improved
FIG_1="-0.874 0.004 -0.473 0.016" FIG_2="-0.473 0.016 -0.100 -0.002" FIG_3="-0.100 -0.002 -0.050 0.004" \
    case_ lesser_slack_kept 0 3 "^extracted after last repair 3"
# Hold broken from met setup: undone
FIG_1="-0.874 0.004 -0.010 0.016" FIG_2="-0.010 0.016 0.020 -0.020" \
    case_ hold_broken_undone 0 1 "^round 2 not kept"
# Nothing left to repair
FIG_1="-0.874 0.004 -0.010 0.016" FIG_2="0.001 0.016 none" \
    case_ nothing_to_repair 0 2 "^round 2: nothing to repair"
# Bad inputs
FIG_1="-0.874 0.004 abc 0.016" case_ unparsed_figure 1 1 "abc"
FIG_1="-0.874 0.004 none" case_ missed_without_extraction 1 1 "^last repair 1 reads"

echo "clip_rounds cases failed: $failures"
[ "$failures" -eq 0 ]
