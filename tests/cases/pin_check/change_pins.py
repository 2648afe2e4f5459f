#!/usr/bin/env python3
"""Bad layouts for the pin check, from the routed partition's DEF."""

import re
import sys
from pathlib import Path

# Pin, text in its statement, replacement
CHANGES = [
    ("afe_data[0]", "+ FIXED ( 52800 1311240 )", "+ FIXED ( 53280 1311240 )"),
    ("afe_data[1]", "( -100 -360 ) ( 100 360 )", "( -140 -360 ) ( 140 360 )"),
    ("sum_out_data[0]", "+ LAYER Metal3", "+ LAYER Metal4"),
    ("clk", "- clk + NET clk", "- spare_clk + NET clk"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: change_pins.py FINAL_DEF OUT_DIR")
    text = Path(sys.argv[1]).read_text()
    out_dir = Path(sys.argv[2])

    for pin, old, new in CHANGES:
        pattern = rf"^    - {re.escape(pin)} \+ NET .*?;$"
        statements = re.findall(pattern, text, re.M | re.S)
        if len(statements) != 1 or statements[0].count(old) != 1:
            sys.exit(f"change_pins: pin {pin} has no single '{old}'")
        text = text.replace(statements[0], statements[0].replace(old, new))
    (out_dir / "changed.def").write_text(text)

    end = text.find("\nEND PINS")
    if end < 0:
        sys.exit("change_pins: no PINS section")
    (out_dir / "cut.def").write_text(text[:end - 200])
    print(f"change_pins: {len(CHANGES)} pins changed in {out_dir / 'changed.def'}, cut copy in {out_dir / 'cut.def'}")


if __name__ == "__main__":
    main()
