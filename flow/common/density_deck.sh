#!/bin/sh
# The kit's density deck by itself on one GDS, with the switches that sign-off gives it (deep mode,
# one thread unless THREADS says otherwise), for timing: the deck's time-stamped log goes to
# OUTDIR/density.log (read it with density_times.py), its markers to OUTDIR/density.lyrdb and
# /usr/bin/time's figures to OUTDIR/time.log. Exits with klayout's status.
#   flow/common/density_deck.sh GDS TOPCELL OUTDIR [THREADS]
set -e
[ $# -ge 3 ] || { echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2; exit 2; }
gds=$(readlink -f "$1"); top=$2; out=$3; threads=${4:-1}
[ -f "$gds" ] || { echo "$0: no GDS $gds" >&2; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
mkdir -p "$out"; out=$(readlink -f "$out")
cd "$out"
exec /usr/bin/time -v -o time.log klayout -b -r $kit/tech/drc/rule_decks/density.drc \
  -rd input="$gds" -rd report="$out/density.lyrdb" -rd top_cell="$top" -rd topcell="$top" \
  -rd thr="$threads" -rd threads="$threads" -rd run_mode=deep -rd log=/dev/null \
  -rd drc_json=$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd drc_json_default=$kit/tech/drc/rule_decks/sg13g2_tech_default.json > "$out/density.log" 2>&1
