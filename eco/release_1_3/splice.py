"""Put the routes of the changed nets from the routing session's DEF into the edited DEF."""
import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n    - (\S+) .*?;(?=\n)", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start() + 1, start + match.end())
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("splice: no changed nets listed")
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    # Replace from the end, so that earlier offsets stay valid.
    replacements = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        if key not in edited_entries and name in edited_entries:
            key = name
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        old_start, old_end = edited_entries[key]
        new_start, new_end = routed_entries[key]
        old_text = edited[old_start:old_end]
        new_text = routed[new_start:new_end]
        if "+ ROUTED" in old_text:
            sys.exit(f"splice: net {name} still has wiring in the edited DEF")
        old_pins = old_text.split("+")[0].split()
        new_pins = new_text.split("+")[0].split()
        if sorted(old_pins) != sorted(new_pins):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        replacements.append((old_start, old_end, new_text))
    for start, end, text in sorted(replacements, reverse=True):
        edited = edited[:start] + text + edited[end:]
    open(args.output, "w").write(edited)
    print(f"splice: {len(replacements)} nets routed into {args.output}")


if __name__ == "__main__":
    main()
