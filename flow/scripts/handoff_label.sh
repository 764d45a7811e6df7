#!/bin/sh
# Copy of a tile view that says how it was made
# usage: handoff_label.sh SOURCE OUTPUT NOTE
set -eu
source=$1
output=$2
note=$3

case $source in
  *.lef)
    { echo "# $note"; cat "$source"; } > "$output"
    ;;
  *.lib)
    # write_timing_model leaves the library's comment empty
    count=$(grep -c '^  comment  *: "";$' "$source" || true)
    if [ "$count" -ne 1 ]; then
      echo "handoff_label.sh: $source has $count empty library comments, not one" >&2
      exit 1
    fi
    sed "s|^  comment  *: \"\";\$|  comment                        : \"$note\";|" "$source" > "$output"
    ;;
  *)
    echo "handoff_label.sh: $source is neither LEF nor Liberty" >&2
    exit 1
    ;;
esac
