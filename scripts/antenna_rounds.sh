#!/usr/bin/env bash
# Strict antenna rounds on the ECO database
#
# Usage: antenna_rounds.sh DECK ROUNDS
set -uo pipefail

deck=$1
rounds=$2
out=${FLOW_OUT:?FLOW_OUT is not set}
work=$(realpath -m "$out/antenna_rounds")
lefs=("$PLATFORM_DIR/lef/sg13g2_stdcell.lef" "$SRAM_DIR"/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef "$SRAM_DIR"/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
rm -rf "$work"
mkdir -p "$work"

for (( round = 1; round <= rounds; round++ )); do
    # Stream the database and run the strict deck on it
    echo "antenna_rounds: round $round, deck on $out/eco.def"
    DESIGN_DEF=$out/eco.def DESIGN_GDS=$work/round$round.gds klayout -zz -r flow/stream.py >"$work/stream$round.log" 2>&1 ||
        { echo "antenna_rounds: streaming failed, see $work/stream$round.log" >&2; exit 1; }
    rm -f "$work/round$round.lyrdb"
    klayout -b -r "$deck" -rd input="$work/round$round.gds" -rd topcell=baarn_rtt -rd report="$work/round$round.lyrdb" \
        -rd threads="${THREADS:-4}" >"$work/deck$round.log" 2>&1 ||
        { echo "antenna_rounds: the deck stopped, see $work/deck$round.log" >&2; exit 1; }

    # Stop when nothing fails, and list the gates otherwise
    python3 scripts/check_antenna.py "$work/round$round.lyrdb" --def "$out/eco.def" --lef "${lefs[@]}" \
        --gates "$work/gates$round.txt" >"$work/check$round.log" 2>&1
    status=$?
    cat "$work/check$round.log"
    if (( status == 0 )); then
        echo "antenna_rounds: round $round, no gate over the limit"
        exit 0
    fi
    [[ -s $work/gates$round.txt ]] || { echo "antenna_rounds: the check failed without listing gates" >&2; exit 1; }
    if (( round == rounds )); then
        echo "antenna_rounds: gates still fail after $rounds rounds, which make antenna reports"
        exit 0
    fi

    # Put diodes at the failing gates and reroute their nets
    ANTENNA_GATES=$work/gates$round.txt openroad -no_init -no_splash -exit -threads "${THREADS:-4}" flow/eco_antenna.tcl \
        >"$work/repair$round.log" 2>&1 || { tail -n 20 "$work/repair$round.log" >&2; echo "antenna_rounds: repair failed" >&2; exit 1; }
    grep "^eco_antenna:\|^protect:" "$work/repair$round.log"
done
