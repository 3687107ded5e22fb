#!/usr/bin/env python3
"""Copies a Verilog file with one module renamed: its declaration, or the instances of it, or both."""
import argparse
import re
import sys


def rename(text, old, new, declarations, instances, source):
    """The text with module OLD called NEW, where exactly the given numbers of its declarations and
    instances stand; a name inside an identifier, a string or a comment is left as it is."""
    declaration = re.compile(r"^(\s*module\s+)%s(?=[\s#(;])" % re.escape(old), re.M)
    instance = re.compile(r"^(\s*)%s(?=\s+(?:#\s*\(|\\?[A-Za-z_][\w$.\[\]]*\s*\())" % re.escape(old), re.M)
    text, declared = declaration.subn(r"\g<1>" + new, text)
    text, instanced = instance.subn(r"\g<1>" + new, text)
    if declared != declarations or instanced != instances:
        raise SystemExit("rename_top: FAIL %s declares %s %d times and instantiates it %d times, expected %d and %d"
                         % (source, old, declared, instanced, declarations, instances))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--from", dest="old", required=True, help="the module's name")
    parser.add_argument("--to", dest="new", required=True, help="its new name")
    parser.add_argument("--declarations", type=int, default=1, help="declarations that must be found")
    parser.add_argument("--instances", type=int, default=0, help="instances that must be found")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    text = rename(text, args.old, args.new, args.declarations, args.instances, args.source)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("rename_top: %s to %s in %s, written to %s" % (args.old, args.new, args.source, args.out))


if __name__ == "__main__":
    sys.exit(main())
