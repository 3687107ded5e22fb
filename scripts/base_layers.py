#!/usr/bin/env python3
"""Compares the base-layer digest of a routed DEF with the one in the spare map."""

import argparse
import sys

from spare_layout import DIGEST_LINE, LayoutError, base_layers_digest, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    with open(args.map) as handle:
        recorded = DIGEST_LINE.findall(handle.read())
    if len(recorded) != 1:
        raise LayoutError(f"{args.map} holds {len(recorded)} base-layer digests, not one")
    digest, count = recorded[0]
    components = read_def(args.def_file)["components"]
    measured = base_layers_digest(components)
    print(f"base_layers: {args.def_file} {measured} over {len(components)} components")
    print(f"base_layers: {args.map} {digest} over {count} components")
    if measured != digest or len(components) != int(count):
        print("FAIL the base layers differ from the spare map's")
        return 1
    print("PASS the base layers are the spare map's")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError) as error:
        print(f"base_layers: can't run: {error}")
        print("FAIL the base layers could not be compared")
        sys.exit(1)
