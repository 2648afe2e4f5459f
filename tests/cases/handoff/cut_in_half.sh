#!/bin/sh
# Writes the first half of a file's lines, as a view cut off while it was written
set -eu
lines=$(wc -l < "$1")
head -n $((lines / 2)) "$1" > "$2"
