"""Port traces of two builds compared cycle by cycle"""
import argparse
import pathlib
import sys


def read_trace(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("fields "):
        raise ValueError(f"{path}: no fields line")
    fields = lines[0].split()[1:]
    changes = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if words and words[0] == "end" and len(words) == 2 and words[1].isdigit():
            end = int(words[1])
            continue
        if end is not None or len(words) != len(fields) + 1 or not words[0].isdigit():
            raise ValueError(f"{path}:{number}: unreadable line: {line!r}")
        changes.append((int(words[0]), dict(zip(fields, words[1:]))))
    if end is None:
        raise ValueError(f"{path}: no end line, the run did not finish")
    if not changes:
        raise ValueError(f"{path}: no cycles")
    return fields, changes, end


def compare(reference_path, changed_path, used):
    fields, reference, reference_end = read_trace(reference_path)
    changed_fields, changed, changed_end = read_trace(changed_path)
    if fields != changed_fields:
        return [f"fields differ: {fields} against {changed_fields}"], 0, {}
    if reference_end != changed_end:
        return [f"runs end at cycles {reference_end} and {changed_end}"], 0, {}

    faults = []
    unused_differences = {field: 0 for fields_of_valid in used.values() for field in fields_of_valid}
    cycles = sorted({cycle for cycle, _ in reference} | {cycle for cycle, _ in changed})
    reference_index = 0
    changed_index = 0
    reference_now = None
    changed_now = None
    for position, cycle in enumerate(cycles):
        span = (cycles[position + 1] if position + 1 < len(cycles) else reference_end + 1) - cycle
        while reference_index < len(reference) and reference[reference_index][0] <= cycle:
            reference_now = reference[reference_index][1]
            reference_index += 1
        while changed_index < len(changed) and changed[changed_index][0] <= cycle:
            changed_now = changed[changed_index][1]
            changed_index += 1
        if reference_now is None or changed_now is None:
            if reference_now is not changed_now:
                faults.append(f"cycle {cycle}: only one trace has begun")
            continue
        for field in fields:
            if reference_now[field] == changed_now[field]:
                continue
            valid = next((name for name, names in used.items() if field in names), None)
            if valid is not None and reference_now[valid] == "0" and changed_now[valid] == "0":
                unused_differences[field] += span
                continue
            faults.append(f"cycle {cycle}: {field} {reference_now[field]} against {changed_now[field]}")
    return faults, reference_end, unused_differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("changed", type=pathlib.Path)
    parser.add_argument("--used", action="append", default=[],
                        help="VALID=FIELD,FIELD: compare these fields only while VALID is 1")
    parser.add_argument("--runs", type=int, required=True, help="number of runs expected")
    parser.add_argument("--partitions", type=int, required=True, help="traces expected in each run")
    arguments = parser.parse_args()

    used = {}
    for item in arguments.used:
        valid, _, names = item.partition("=")
        if not valid or not names:
            sys.exit(f"unreadable --used {item!r}")
        used[valid] = names.split(",")

    runs = sorted(path for path in arguments.reference.iterdir() if path.is_dir())
    status = 0
    if len(runs) != arguments.runs:
        print(f"FAIL {len(runs)} runs in {arguments.reference}, {arguments.runs} expected")
        status = 1

    for run in runs:
        traces = sorted(run.glob("*.txt"))
        if len(traces) != arguments.partitions:
            print(f"FAIL {run.name}: {len(traces)} traces, {arguments.partitions} expected")
            status = 1
        for trace in traces:
            other = arguments.changed / run.name / trace.name
            name = f"{run.name} {trace.stem}"
            try:
                faults, cycles, unused = compare(trace, other, used)
            except (OSError, ValueError) as error:
                print(f"FAIL {name}: {error}")
                status = 1
                continue
            if faults:
                status = 1
                print(f"FAIL {name}: {len(faults)} differences, first {faults[0]}")
                continue
            notes = ", ".join(f"{field} differs in {count}" for field, count in unused.items() if count)
            print(f"equal {name}: {cycles} cycles" + (f" (unused cycles: {notes})" if notes else ""))

    print("PORTS EQUAL" if status == 0 else "PORTS DIFFER")
    return status


if __name__ == "__main__":
    sys.exit(main())
