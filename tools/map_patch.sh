#!/bin/sh
# maps the cone of a metal-only patch onto the spare types alone, for area unless MAP_GOAL says otherwise:
#   MAP_LIBERTY="LIB..." [MAP_SDC=CONE.sdc] [MAP_GOAL=area|speed] sh tools/map_patch.sh IN.v OUT.v TYPE...
# every other cell of the Liberty files is set dont-use; the log lands beside OUT.v. MAP_SDC gives the
# cone's input arrivals and output required times in the base.
set -eu
source=$1 mapped=$2
shift 2
libs="" dont_use=""
for liberty in $MAP_LIBERTY; do
    libs="$libs --lib $liberty"
    for cell in $(zcat -f "$liberty" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
        keep=0
        for type in "$@"; do [ "$cell" = "$type" ] && keep=1; done
        [ $keep = 1 ] || dont_use="$dont_use --dont-use $cell"
    done
done
gatesyn --top patch --goal "${MAP_GOAL:-area}" --effort 4 --threads 1 $libs $dont_use ${MAP_SDC:+--sdc "$MAP_SDC"} \
    --same-polarity -o "$mapped" "$source" \
    > "$mapped.log" 2>&1 || { tail -20 "$mapped.log"; exit 1; }
