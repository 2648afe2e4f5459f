#!/usr/bin/env python3
# Activity without the cells of one strip, as if their names were lost
import sys

source, prefix, target = sys.argv[1:4]
dropped = 0
depth = 0
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        text = line.strip()
        if depth == 0 and text.startswith(f"(INSTANCE {prefix}"):
            depth = 1
            dropped += 1
            continue
        if depth > 0:
            depth += text.count("(") - text.count(")")
            continue
        output.write(line)
if dropped == 0:
    print(f"no cell of {prefix} in {source}")
    sys.exit(1)
print(f"{dropped} cells of {prefix} left out")
