#!/usr/bin/env python3
"""Set the figures of sign-off runs side by side.

Usage: figures.py "TITLE" [--select NAME,NAME,...] RUN=SOURCE [RUN=SOURCE ...]

A SOURCE is the report.json that a sign-off run leaves in its folder, or a figures.txt written
earlier by this script, from which the column headed RUN is read (for runs whose folder is gone).
--select keeps those figures, in that order; without it every figure that a source holds is
listed, in the order in which they first appear. A run without a figure shows '-'. The run
records' figures.txt files are written by this script.
"""
import json
import sys


def read_table(path, run):
    """Read the column headed run from a figures.txt."""
    figures = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if header is None:
                header = fields
                if run not in header:
                    sys.exit(f"error: {path} has no column {run}")
                column = header.index(run)
                continue
            if len(fields) != len(header):
                sys.exit(f"error: {path}: cannot parse the line: {line.rstrip()}")
            if fields[column] != "-":
                figures[fields[0]] = float(fields[column])
    if header is None or not figures:
        sys.exit(f"error: {path} has no figures for {run}")
    return figures


def read_source(run, path):
    if path.endswith(".txt"):
        return read_table(path, run)
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or not figures:
        sys.exit(f"error: {path} has no figures")
    return figures


def main(argv):
    args = argv[1:]
    if not args:
        sys.exit(__doc__)
    title = args.pop(0)
    select = None
    if args and args[0] == "--select":
        if len(args) < 2:
            sys.exit(__doc__)
        select = [name for name in args[1].split(",") if name]
        args = args[2:]
    if not args:
        sys.exit(__doc__)
    runs = []
    for argument in args:
        name, sep, path = argument.partition("=")
        if not sep:
            sys.exit(f"error: {argument} is not RUN=SOURCE")
        runs.append((name, read_source(name, path)))
    names = select
    if names is None:
        names = []
        for _, figures in runs:
            names.extend(figure for figure in figures if figure not in names)
    missing = [name for name in names if all(name not in figures for _, figures in runs)]
    if missing:
        sys.exit(f"error: no run has {', '.join(missing)}")
    print(f"# {title}")
    print(f"{'figure':<40}" + "".join(f"{name:>17}" for name, _ in runs))
    for figure in names:
        cells = []
        for _, figures in runs:
            value = figures.get(figure)
            cells.append("-" if value is None else f"{value:g}")
        print(f"{figure:<40}" + "".join(f"{cell:>17}" for cell in cells))


if __name__ == "__main__":
    main(sys.argv)
