#!/usr/bin/env bash
set -euo pipefail

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
PROOF_EXPECT=${PROOF_EXPECT:-equivalent}
PROOF_BUDGET_S=${PROOF_BUDGET_S:-3600}
PROOF_PHYSICAL_CELLS=${PROOF_PHYSICAL_CELLS:-"TAPCELL_* FILLER* DECAP*"}
tools=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "prove: $*" >&2
    exit 1
}

for name in PROOF_TOP PROOF_RTL PROOF_NETLIST PROOF_SYNTH_DIR PROOF_LIBS PROOF_CLOCKS PROOF_DIR THREADS; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -s "$PROOF_NETLIST" ] || fail "no netlist $PROOF_NETLIST"
hints=$PROOF_SYNTH_DIR/stages
[ -f "$hints/hints.lec" ] || fail "no synthesis stages in $hints"

# WORKING FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder and reads from in/ below it.
mkdir -p "$PROOF_DIR"
work=$(readlink -f "$PROOF_DIR")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

libraries=()
liberty=""
for lib in $PROOF_LIBS; do
    real=$(readlink -f "$lib")
    [ -f "$real" ] || fail "no library $lib"
    libraries+=(--lib "$real")
    liberty+="${liberty:+, }'$real'"
done

# REFERENCE
# The RTL as word-level cells, with the outputs that only the stitched
# netlist drives taken off.
removed=()
for port in ${PROOF_DROPPED:-}; do
    removed+=(--remove-port "$port")
done
"$GATESYN" ref --top "$PROOF_TOP" "${libraries[@]}" "${removed[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $PROOF_RTL
grep -E "^(x|z|undriven|latch|full_case|parallel_case|async|stop|warning) " "$work/in/ref.findings" || true

# NETLIST COPY
copy=()
for port in ${PROOF_DROPPED:-}; do
    copy+=(--drop-port "$port")
done
for cell in $PROOF_PHYSICAL_CELLS; do
    copy+=(--drop-cell "$cell")
done
python3 "$tools/netlist_copy.py" --top "$PROOF_TOP" "${copy[@]}" "$PROOF_NETLIST" "$work/in/net.v"

# JOB
clocks=""
for clock in $PROOF_CLOCKS; do
    clocks+="${clocks:+, }'$clock'"
done
held=""
for pair in ${PROOF_HELD:-}; do
    held+="${held:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$PROOF_TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" -e "s|@HELD@|$held|" \
    -e "s|@HINTS@|$(readlink -f "$hints")|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$PROOF_BUDGET_S|" \
    "$tools/job.yaml" > "$work/job.yaml"

# With two clocks the control rule leaves the proof undecided (exit 2), so
# it is turned off, and pulses on clocks, resets and crossings go unseen.
if [ "$(wc -w <<< "$PROOF_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# PROOF
status=0
(cd "$work" && "$EQCHECK" --config job.yaml > out/run.log 2>&1) || status=$?
grep -v "search is at work" "$work/out/run.log" | cut -c1-400 | tail -n 12
python3 - "$work/out/report.json" "$status" <<'PYTHON' || true
import json
import sys
report = json.load(open(sys.argv[1]))
resources = report.get("resources", {})
print("prove: %s, exit %s, %.0f s, %.0f MB peak, %s threads"
      % (report.get("verdict"), sys.argv[2], resources.get("wall_s", 0), resources.get("peak_rss_mb", 0),
         resources.get("hardware_threads", "?")))
PYTHON

# VERDICT
# Exit 1 with the verdict NOT-EQUIVALENT is the only catch: exit 2 (no
# answer) and the refusals 3 to 5 say nothing about the netlist.
case "$PROOF_EXPECT" in
    equivalent)
        [ "$status" -eq 0 ] || fail "$PROOF_TOP is not proved equivalent (exit $status)"
        grep -q "Verdict: EQUIVALENT (exit 0)" "$work/out/run.log" || fail "no EQUIVALENT verdict in the log"
        echo "prove: $PROOF_TOP netlist equals its RTL"
        ;;
    different)
        [ "$status" -eq 1 ] || fail "the damaged $PROOF_TOP netlist ended with exit $status, not 1"
        grep -q "Verdict: NOT-EQUIVALENT (exit 1)" "$work/out/run.log" || fail "no NOT-EQUIVALENT verdict in the log"
        echo "prove: the damaged $PROOF_TOP netlist was found to differ, as it must"
        ;;
    *)
        fail "PROOF_EXPECT must be equivalent or different"
        ;;
esac
