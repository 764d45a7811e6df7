#!/usr/bin/env bash
# Stricter antenna deck on one GDS: run_antenna.sh GDS TOP_CELL OUT_DIR
set -u
cd "$(dirname "$0")/../.."

gds=${1:?usage: run_antenna.sh GDS TOP_CELL OUT_DIR}
top_cell=${2:?usage: run_antenna.sh GDS TOP_CELL OUT_DIR}
out_dir=${3:?usage: run_antenna.sh GDS TOP_CELL OUT_DIR}
deck_dir=${DECK_DIR:-$(dirname "$out_dir")}
threads=${THREADS:-2}
timeout=${TIMEOUT:-7200}
allowed_ratio=${ALLOWED_RATIO:-220}
kit_decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$kit_decks/antenna.drc
deck=$deck_dir/antenna_strict.drc

fail() {
  echo "FAIL antenna_strict $top_cell: $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout is not installed"
[ -r "$kit_deck" ] || fail "the kit's deck $kit_deck is missing"
[ -r "$kit_decks/sg13g2_tech_default.json" ] || fail "the kit's rule values $kit_decks/sg13g2_tech_default.json are missing"
[ -s "$gds" ] || fail "$gds is missing"
mkdir -p "$deck_dir" "$out_dir"

# KLayout takes relative paths from the GDS's folder
gds=$(realpath "$gds")
out_dir=$(realpath "$out_dir")

# Stricter deck
# The kit's deck takes any source or drain on the whole net as a diode, so a
# gate whose driver joins only on a higher metal passes. The copy drops the
# diode flag and zeroes each layer's ratio wherever a diode is already joined
# at that layer. Its rule values stay in the kit's folder.
old_flag="area(d) > 0.16 ? 1 : 0"
new_flag="put('has_diode', 0)"
old_inputs="{ var =>"
new_inputs="{ \"d\" => diode, var =>"
old_ratio="area(#{var})"
new_ratio="area(d) > 0.16 ? 0 : area(#{var})"
old_folder="script_dir = File.expand_path(File.dirname(__FILE__))"
new_folder="script_dir = '$kit_decks'"
for text in "$old_flag" "$old_inputs" "$old_ratio" "$old_folder"; do
  count=$(grep -cF -- "$text" "$kit_deck")
  [ "$count" = 1 ] || fail "the kit's deck holds '$text' $count times, expected once"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" "$kit_deck" > "$deck.tmp" \
  || fail "sed could not write $deck"
for text in "$old_flag" "$old_inputs" "$old_folder"; do
  count=$(grep -cF -- "$text" "$deck.tmp")
  [ "$count" = 0 ] || fail "the stricter deck still holds '$text'"
done
for text in "$new_flag" "$new_inputs" "$new_ratio" "$new_folder"; do
  count=$(grep -cF -- "$text" "$deck.tmp")
  [ "$count" = 1 ] || fail "the stricter deck holds '$text' $count times, expected once"
done
changed=$(diff "$kit_deck" "$deck.tmp" | grep -c '^>')
[ "$changed" = 4 ] || fail "the stricter deck differs from the kit's in $changed lines, expected 4"
mv "$deck.tmp" "$deck"
echo "INFO deck: $deck, 4 lines changed from $kit_deck"

# Deck run
report=$out_dir/antenna.lyrdb
rm -f "$report" "$out_dir/markers.tsv"
start=$SECONDS
/usr/bin/time -f "%e s, %M kB" -o "$out_dir/time.txt" \
  timeout "$timeout" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads="$threads" -rd log="$out_dir/deck.log" > "$out_dir/run.log" 2>&1
status=$?
echo "INFO klayout: exit status $status after $((SECONDS - start)) s, $(tail -n 1 "$out_dir/time.txt")"
if [ $status -eq 124 ]; then
  fail "klayout timed out after $timeout s, see $out_dir/run.log"
elif [ $status -ne 0 ]; then
  tail -n 5 "$out_dir/run.log"
  fail "klayout stopped with exit status $status, see $out_dir/run.log"
fi
# KLayout can exit with status 0 after an error in the deck
if grep -m 1 '^ERROR' "$out_dir/run.log"; then
  fail "the deck stopped with an error, see $out_dir/run.log"
fi
grep -q "Executing rule Ant.i" "$out_dir/run.log" || fail "the deck did not reach its last rule, see $out_dir/run.log"
[ -s "$report" ] || fail "klayout wrote no report $report"

# Markers
python3 tests/antenna/antenna_report.py --report "$report" --top-cell "$top_cell" \
  --allowed-ratio "$allowed_ratio" --label "antenna_strict $top_cell" \
  --markers "$out_dir/markers.tsv"
