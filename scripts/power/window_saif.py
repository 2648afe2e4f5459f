#!/usr/bin/env python3
# Activity of one instance of a level over a window, per cell pin
import argparse
import re
import sys

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S)", re.S)


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    nets = {}
    duration = None
    timescale = None
    stack = []
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text[10:-1])
            elif text.startswith("(TIMESCALE "):
                timescale = text[11:-1]
            elif text.startswith("(INSTANCE "):
                stack.append(text[10:])
            elif text == "(NET":
                stack.append("(NET")
            elif text == "(SAIFILE":
                stack.append("(SAIFILE")
            elif text == ")":
                if not stack:
                    fail(f"{path} line {number}: unbalanced parenthesis")
                stack.pop()
            elif text.startswith("(") and stack and stack[-1] == "(NET":
                match = NET_LINE.match(text)
                if not match:
                    fail(f"{path} line {number}: cannot parse {text}")
                if stack[:-1] == ["(SAIFILE"] + scope:
                    nets[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif not (text.startswith("(") and text.endswith(")")) and text and not text.startswith("//"):
                fail(f"{path} line {number}: cannot parse {text}")
    if stack:
        fail(f"{path}: ends inside a scope")
    if duration is None or timescale is None:
        fail(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        fail(f"{path}: no nets in scope {'/'.join(scope)}")
    return duration, timescale, nets


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for match in TOKEN.finditer(text):
        token = match.group(1)
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def bits(expression, widths):
    if not expression:
        return []
    if expression[0] == "{":
        result = []
        depth = 0
        item = []
        for token in expression[1:-1]:
            if token == "," and depth == 0:
                result += bits(item, widths)
                item = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            item.append(token)
        return result + bits(item, widths)
    if "'" in expression[0]:
        width, value = expression[0].split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]))[2:]
        return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
    name = unescape(expression[0].lstrip("\\")) if expression[0].startswith("\\") else expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    if len(expression) != 1:
        fail(f"cannot parse connection {' '.join(expression)}")
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, module):
    stream = tokens(path)
    ports = []
    widths = {}
    cells = []
    inside = False
    for token in stream:
        if token == "module":
            inside = next(stream) == module
            continue
        if not inside:
            continue
        statement = [token]
        while statement[-1] != ";" and token != "endmodule":
            statement.append(next(stream))
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            names = [item for item in statement[1:-1] if item not in (",",)]
            if names[0] == "[":
                widths_range = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                widths_range = None
            for name in names:
                name = unescape(name[1:]) if name.startswith("\\") else name
                if widths_range:
                    widths[name] = widths_range
                if token != "wire":
                    ports.append(name)
        elif token in ("assign", "parameter", "localparam", "reg"):
            fail(f"{path}: {token} in module {module} is not a flat netlist")
        elif statement[0] != "(":
            cell_type = statement[0]
            name = statement[1]
            name = unescape(name[1:]) if name.startswith("\\") else name
            if statement[2] != "(":
                fail(f"{path}: cannot parse instance {name}")
            pins = {}
            position = 3
            while statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                end = position + 3
                while depth > 0 or statement[end] != ")":
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                pins[pin] = statement[position + 3:end]
                position = end + 1
                if statement[position] == ",":
                    position += 1
            cells.append((cell_type, name, pins))
    if not cells:
        fail(f"{path}: no module {module} with cells")
    return ports, widths, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Activity over the window
    scope = arguments.scope.split("/")
    start_time, timescale, start_nets = read_activity(arguments.start, scope)
    end_time, end_timescale, end_nets = read_activity(arguments.end, scope)
    if end_timescale != timescale or start_nets.keys() != end_nets.keys():
        fail(f"{arguments.start} and {arguments.end} are not of one run")
    duration = end_time - start_time
    if duration <= 0:
        fail(f"window of {duration} {timescale}, its end must come after its start")
    window = {}
    for net, (high_end, toggles_end) in end_nets.items():
        high = high_end - start_nets[net][0]
        toggles = toggles_end - start_nets[net][1]
        if high < 0 or toggles < 0:
            fail(f"{net} goes back in time, so the files are not of one run")
        window[net] = (high, toggles)
    window["1'b0"] = (0, 0)
    window["1'b1"] = (duration, 0)

    # Pins of every cell
    ports, widths, cells = read_netlist(arguments.netlist, arguments.module)

    def entry(name, net, indent):
        high, toggles = window[net]
        return f"{indent}({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(arguments.output, "w") as output:
        output.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        output.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for level in scope:
            output.write(f"(INSTANCE {level}\n")
        output.write("(NET\n")
        for port in ports:
            for bit in bits([port], widths):
                if bit in window:
                    output.write(entry(escaped(bit), bit, " "))
        output.write(")\n")
        for cell_type, name, pins in cells:
            if "/" in name:
                fail(f"instance {name} has a '/' in its name, which the activity format cannot carry")
            lines = []
            for pin, expression in pins.items():
                connected = bits(expression, widths)
                for index, net in enumerate(connected):
                    pin_name = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                    if net in window:
                        lines.append(entry(escaped(pin_name), net, "  "))
            if lines:
                output.write(f"(INSTANCE {name}\n (NET\n{''.join(lines)} )\n)\n")
        output.write(")\n" * len(scope))
        output.write(")\n")
    print(f"activity {arguments.scope}: {len(cells)} cells, {duration} {timescale}")


if __name__ == "__main__":
    main()
