#!/bin/bash
# Broken copy of a hand-off folder
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: break_view.sh VIEW LEVEL FOLDER COPY" >&2
  exit 2
fi
view=$1
level=$2
folder=$3
copy=$4

# Link the views into the copy, and write the broken one as a file of its own
rm -rf "$copy"
mkdir -p "$copy"
cp -l "$folder"/* "$copy"/
replace() {
  local file=$copy/$1
  local text
  text=$(mktemp)
  cat > "$text"
  rm -f "$file"
  mv "$text" "$file"
}
half() {
  head -c $(( $(stat -c %s "$folder/$1") / 2 )) "$folder/$1"
}

case $view in
  layout)
    half "$level.gds" | replace "$level.gds" ;;
  abstract)
    # Leave out the first signal pin
    awk '!done && /^  PIN / && $2 != "VDD" && $2 != "VSS" {skip = $2} skip == "" {print} skip != "" && $1 == "END" && $2 == skip {skip = ""; done = 1}' \
      "$folder/$level.lef" | replace "$level.lef" ;;
  timing)
    half "${level}_slow.lib" | replace "${level}_slow.lib" ;;
  netlist)
    half "$level.v" | replace "$level.v" ;;
  parasitics)
    half "${level}_typical.spef" | replace "${level}_typical.spef" ;;
  parasitics_net)
    # Leave out the first net of the parasitics, whole
    awk '!done && /^\*D_NET / {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
      "$folder/${level}_typical.spef" | replace "${level}_typical.spef" ;;
  chains)
    # Leave out the last flop of the first chain
    awk 'NR == FNR {if ($1 == "0") last = FNR; next} FNR != last' "$folder/$level.scan_chains.txt" \
      "$folder/$level.scan_chains.txt" | replace "$level.scan_chains.txt" ;;
  constraints)
    # The constraints as committed, which source other files
    cat "constraints/$level.func.sdc" | replace "$level.func.sdc" ;;
  *)
    echo "break_view.sh: no view $view" >&2
    exit 2 ;;
esac
echo "Broke the $view view of $level in $copy"
