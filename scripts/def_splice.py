"""Splice a metal-only ECO's routed nets into its edited DEF.

The edited DEF (every net as the routed start had it, the changed nets
without wires) takes the NETS entries of the changed nets from the routing
session's DEF, and any via definition that their wires use and it lacks.
Every other line stays as it was. The routing session's violation report
must name no changed net; one-net violations of held nets, which its
special view of their wires makes, are counted and left out.

    python3 def_splice.py EDITED.def ROUTED.def --changed eco_nets.txt
        --drc ROUTED_drc.rpt [--changed-drc CHANGED_drc.rpt] -o SPLICED.def
"""
import argparse
import re
import sys


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def net_entries(text):
    start, end = sections(text, "NETS")
    body = text[start:end]
    head, *entries = body.split("\n    - ")
    return start, end, head, entries


def via_entries(text):
    if "\nVIAS " not in text:
        return {}
    start, end = sections(text, "VIAS")
    entries = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        entries[entry.split(None, 1)[0]] = entry.rstrip("\n")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--changed-drc", help="writes the violations on changed nets here (none if it passes)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    changed_set = set(changed)

    report = open(args.drc).read()
    violations = report.split("violation type: ")[1:]
    on_changed = []
    held_only = 0
    for violation in violations:
        sources = re.findall(r"net:(\S+)", violation.split("bbox")[0])
        if not sources:
            sys.exit(f"def_splice: a violation names no net: {violation.splitlines()[0]}")
        if changed_set & set(sources):
            on_changed.append(violation.strip().replace("\n", " "))
        elif len(set(sources)) == 1:
            held_only += 1
        else:
            sys.exit(f"def_splice: a violation between held nets: {violation.strip()}")
    if args.changed_drc:
        with open(args.changed_drc, "w") as channel:
            for violation in on_changed:
                channel.write("violation type: " + violation + "\n")
    if on_changed:
        print("\n".join(on_changed))
        sys.exit(f"def_splice: {len(on_changed)} violations on changed nets")

    edited = open(args.edited).read()
    routed = open(args.routed).read()

    _, _, _, routed_entries = net_entries(routed)
    routed_by_name = {entry.split(None, 1)[0]: entry for entry in routed_entries}
    start, end, head, entries = net_entries(edited)
    replaced = 0
    out_entries = []
    for entry in entries:
        name = entry.split(None, 1)[0]
        if name in changed_set:
            if name not in routed_by_name:
                sys.exit(f"def_splice: changed net {name} is not in the routed DEF")
            new = routed_by_name[name]
            old_pins = entry.split("+", 1)[0].split()
            new_pins = new.split("+", 1)[0].split()
            if sorted(old_pins) != sorted(new_pins):
                sys.exit(f"def_splice: changed net {name} has other pins in the routed DEF")
            entry = new.rstrip("\n")
            if entry.endswith("END"):
                sys.exit("def_splice: unexpected end of the routed NETS section")
            replaced += 1
        out_entries.append(entry)
    if replaced != len(changed_set):
        sys.exit(f"def_splice: {replaced} of {len(changed_set)} changed nets replaced")
    spliced = edited[:start] + "\n    - ".join([head] + out_entries) + edited[end:]

    # Via definitions that the new wires use and the edited DEF lacks
    edited_vias = via_entries(edited)
    routed_vias = via_entries(routed)
    used = set()
    for name in changed_set:
        used.update(re.findall(r"\) (\S+)(?: |$)", routed_by_name[name]))
    added = [routed_vias[via] for via in sorted(used) if via in routed_vias and via not in edited_vias]
    for via in sorted(used):
        if via in routed_vias and via in edited_vias and routed_vias[via] != edited_vias[via]:
            sys.exit(f"def_splice: via {via} differs between the two DEFs")
    if added:
        if "\nVIAS " not in spliced:
            sys.exit("def_splice: the edited DEF has no VIAS section to extend")
        vias_start, vias_end = sections(spliced, "VIAS")
        header_end = spliced.index("\n", vias_start + 1)
        count = len(edited_vias) + len(added)
        spliced = (spliced[:vias_start] + f"\nVIAS {count} ;" + spliced[header_end:vias_end]
                   + "".join("\n    - " + via for via in added) + spliced[vias_end:])

    with open(args.output, "w") as channel:
        channel.write(spliced)
    print(f"def_splice: {replaced} nets spliced, {len(added)} via definitions added, "
          f"{held_only} one-net violations of held nets left out, none on changed nets")


if __name__ == "__main__":
    main()
