#!/usr/bin/env python3
"""Markers of the router's check that touch a changed net; markers between held nets are left out."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_markers.py ROUTE_DRC.rpt CHANGED_NETS")
    with open(sys.argv[2]) as handle:
        changed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(sys.argv[1]) as handle:
        text = handle.read()
    markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.strip() and not markers:
        sys.exit(f"route_markers: no marker could be read from {sys.argv[1]}")

    # The held nets stand wider than drawn in the routing session, so markers between them are its own.
    touching = []
    for kind, sources, box in markers:
        nets = [word[4:].replace("\\", "") for word in sources.split() if word.startswith("net:")]
        if any(net in changed for net in nets) or not nets:
            touching.append((kind, sources, box))
    print(f"route_markers: {len(markers)} markers, {len(touching)} on changed nets")
    for kind, sources, box in touching[:10]:
        print(f"  {kind}: {sources} at {box}")
    return 1 if touching else 0


if __name__ == "__main__":
    sys.exit(main())
