#!/usr/bin/env python3
"""Point the file paths of a patched copy's design.json into the copy."""
import argparse
import json

# Sign-off reads these paths from the project's root. The specification, settings and constraints
# are not copied and keep their paths.
COPIED = ("rtl/", "tb/", "tests/")
PATH_KEYS = ("files", "inc", "data")


def moved(path, prefix):
    if isinstance(path, str) and path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def rewrite(section, prefix):
    for key in PATH_KEYS:
        if key in section:
            section[key] = [moved(path, prefix) for path in section[key]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    rewrite(design, args.prefix)
    if "bench" in design:
        rewrite(design["bench"], args.prefix)
    for bench in design.get("extra_bench", []):
        rewrite(bench, args.prefix)
    if "model" in design:
        design["model"] = moved(design["model"], args.prefix)

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
