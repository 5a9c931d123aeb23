#!/usr/bin/env bash
# Usage: check_merge.sh LOG
# Judges the log of the GDS merge (ORFS 6_1_merge). KLayout reads the DEF
# with the LEF files that klayout.lyt names relative to the results folder;
# where one is not found it makes an empty stand-in of each cell with only a
# warning, and cells placed flipped (FS) then land one row off in the GDS.
# That happened once to a work folder copied to a deeper path, with the
# copy's klayout.lyt (runs/top-route-07.rst). Any warning other than the two
# known ones fails, and so does a missing or empty log.
set -euo pipefail
log=${1:?usage: check_merge.sh LOG}
[[ -s $log ]] || { echo "check_merge: $log is missing or empty" >&2; exit 1; }
grep -q '^KLayout' "$log" && grep -q '^Elapsed time' "$log" || {
    echo "check_merge: $log is not a finished KLayout run" >&2; exit 1; }
bad=$(grep -i -E 'warn|error' "$log" \
    | grep -v -E "DEF UNITS does not match reader DBU|LEF Cell '[^']+' ignored\. Matches GDS_ALLOW_EMPTY" || true)
if [[ -n $bad ]]; then
    echo "check_merge: $log has $(wc -l <<<"$bad") unexpected warnings or errors, first:" >&2
    head -3 <<<"$bad" >&2
    exit 1
fi
echo "check_merge: $log clean"
