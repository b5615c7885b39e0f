#!/usr/bin/env bash
# usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png [EXTRA.lef ...]
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 DATABASE.odb PICTURE.png [EXTRA.lef ...]" >&2
    exit 2
fi
database=$1
picture=$2
shift 2
[ -f "$database" ] || { echo "FAIL: no database $database" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# placed DEF
cat > "$work/def.tcl" <<TCL
read_db $database
write_def $work/layout.def
TCL
openroad -no_splash -exit "$work/def.tcl" > "$work/def.log" 2>&1 || { cat "$work/def.log" >&2; exit 1; }

export PICTURE_DEF=$work/layout.def
export PICTURE_PNG=$picture
export PICTURE_LEFS="$*"
klayout -zz -r "$(dirname "$0")/layout_picture.py" > "$work/klayout.log" 2>&1 || { grep -v '^Warning' "$work/klayout.log" >&2; exit 1; }
[ -s "$picture" ] || { echo "FAIL: no picture written" >&2; exit 1; }
echo "wrote $picture"
