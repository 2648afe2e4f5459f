#!/bin/bash
# One gated group's proof in FOLDER: the passing copy and the two refused ones.
# PREPARE changes both versions of each unit that RELEASED names alike.
#   MODELS=... UNITS=... RELEASED=... RELEASE=commit RENAME=sed PREPARE=sed \
#   MUTATED=file EARLY=sed LATE=sed formal/top_gates/prove.sh NAME FOLDER
set -euo pipefail

name=$1
folder=$2
sources=formal/top_gates/$name

rm -rf "$folder"
for copy in proof early late; do
    mkdir -p "$folder/$copy"
    cp "$sources"/* $MODELS $UNITS "$folder/$copy/"
    for file in $RELEASED; do
        base=$(basename "$file")
        released="$folder/$copy/${base%.*}_r30.${base##*.}"
        git show "$RELEASE:$file" | sed "$RENAME" > "$released"
        if [ -n "$PREPARE" ]; then
            sed -i "$PREPARE" "$folder/$copy/$base" "$released"
        fi
    done
done

# Refused copies
sed -i "$EARLY" "$folder/early/$MUTATED"
sed -i "$LATE" "$folder/late/$MUTATED"
for copy in early late; do
    if cmp -s "$folder/proof/$MUTATED" "$folder/$copy/$MUTATED"; then
        echo "FAIL $name: the $copy copy of $MUTATED is unchanged"
        exit 1
    fi
done

# Runs
status=0
run() {
    local copy=$1 task=$2 expected=$3
    (cd "$folder/$copy" && sby -f "$name.sby" "$task" > sby.log 2>&1) || true
    local result elapsed
    result=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$folder/$copy/sby.log" | tail -n 1)
    elapsed=$(grep -o "Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)" "$folder/$copy/sby.log" | tail -n 1 | grep -o "([0-9]*)$" | tr -d "()")
    if [ "$result" = "$expected" ]; then
        echo "$name $copy: $result in ${elapsed:-?} s"
    else
        echo "FAIL $name $copy: ${result:-no result} where $expected is needed ($folder/$copy/sby.log)"
        status=1
    fi
}
run proof proof "DONE (PASS, rc=0)"
run early refused "DONE (FAIL, rc=2)"
run late refused "DONE (FAIL, rc=2)"
exit $status
