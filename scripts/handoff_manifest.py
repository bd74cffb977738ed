#!/usr/bin/env python3
"""Write the manifest of the hand-off folder, and fail unless it holds the signed-off layout."""

import argparse
import fnmatch
import hashlib
import json
import pathlib
import subprocess
import sys
import tomllib

# Paths whose changes cannot reach the database or the sign-off, so a commit that touches only these
# keeps the hand-off's source commit: the documents, the run records and every reStructuredText file
NOT_BUILD_INPUTS = [":(exclude)doc", ":(exclude)runs", ":(exclude,glob)**/*.rst"]

CONTENTS = [
    ("*.gds", "layout; the SRAM macros fakeram_256x128 and fakeram7_256x32 are empty cells"),
    ("*.def", "routed layout with fill, as the sign-off read it"),
    ("*.lef", "abstract: outline, signal pins, M9 supply pins, obstructions"),
    ("*_synth.v", "synthesized netlist, the one the sign-off read (no scan chains or clock tree)"),
    ("*.v", "layout netlist, written with the DEF from the final database: scan chains, clock tree and "
     "buffers, no taps or fill (the sign-off writes its own from the DEF)"),
    ("*.spef", "parasitics extracted from the final database"),
    ("*_??.lib", "timing view of the block at one corner, with its clock latency"),
    ("*_*_??.sdc", "constraints of one mode at one corner, port delays as numbers"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration, whose [files] the run read")
    parser.add_argument("--signed-off", action="append", default=[], metavar="KIND=FILE",
                        help="a [files] entry of the configuration and the delivered file that must equal it")
    parser.add_argument("--stamps", required=True, action="append",
                        help="folder of input stamps (*.sha256) of the flow or of the ECO's copy, once for each")
    parser.add_argument("--made", action="append", default=[], metavar="PREFIX=TEXT",
                        help="built files that the sign-off may read without delivering them, such as an ECO's copy "
                             "of the sources, with what they are")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="delivered files, by name")
    args = parser.parse_args()

    failures = []
    handoff = pathlib.Path(args.handoff)

    # Delivered files
    delivered = {}
    for name in args.files:
        path = handoff / name
        if not path.is_file():
            failures.append(f"{path} is missing")
            continue
        contents = [text for pattern, text in CONTENTS if fnmatch.fnmatch(name, pattern)]
        if not contents:
            failures.append(f"{name} has no description in {sys.argv[0]}")
            continue
        delivered[name] = (path.stat().st_size, sha256(path), contents[0])
    for path in sorted(handoff.iterdir()):
        if path.name not in args.files and path.name != pathlib.Path(args.out).name:
            failures.append(f"{path} is not a delivered file")

    # Sign-off run
    with open(args.report) as report_file:
        report = json.load(report_file)
    inputs = report.get("inputs")
    verdict = report.get("verdict")
    if not inputs or not verdict:
        raise SystemExit(f"FAIL {args.report} has no inputs or no verdict")
    with open(args.config, "rb") as config_file:
        configured = tomllib.load(config_file).get("files", {})

    # The signed-off layout and netlist, byte for byte
    signed_off = {}
    claimed = set()
    for entry in args.signed_off:
        kind, _, name = entry.partition("=")
        source = configured.get(kind)
        claimed.add(source)
        if source is None:
            failures.append(f"{args.config} has no [files] {kind}")
        elif source not in inputs:
            failures.append(f"the sign-off run did not read {source} ({kind})")
        elif name not in delivered:
            failures.append(f"{name} is not delivered")
        elif delivered[name][1] != inputs[source]:
            failures.append(f"{name} differs from the signed-off {source}: {delivered[name][1]} against {inputs[source]}")
        else:
            signed_off[name] = (kind, source)
    made_prefixes = [entry.partition("=") for entry in args.made]
    made = {}
    for source in inputs:
        if source.startswith("build/") and source not in claimed:
            prefix = [text for start, _, text in made_prefixes if source.startswith(start)]
            if prefix:
                made[source] = (inputs[source], prefix[0])
            else:
                failures.append(f"the sign-off read {source}, which no delivered file stands for")

    # Sources: the sign-off's, and every stage's of the flow, must be those in the tree
    pathspec = ["--", "."] + NOT_BUILD_INPUTS
    tracked = set(git("ls-files").splitlines())
    checked = [(source, digest, args.report) for source, digest in inputs.items() if not source.startswith("build/")]
    stamps = sorted(stamp for folder in args.stamps for stamp in pathlib.Path(folder).rglob("*.sha256"))
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            digest, _, source = line.partition("  ")
            if len(digest) == 64 and source in tracked:
                checked.append((source, digest, stamp))
    for source, digest, origin in checked:
        if not pathlib.Path(source).is_file():
            failures.append(f"{source}, read as {origin} says, is not in the tree")
        elif sha256(source) != digest:
            failures.append(f"{source} has changed since {origin} was written")
    dirty = git("status", "--porcelain", "--untracked-files=all", *pathspec).splitlines()
    for line in dirty:
        failures.append(f"build input not committed: {line}")
    commit = git("log", "-1", "--format=%H", *pathspec).strip()

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/handoff_manifest.py from {args.handoff} and {args.report}. Do not edit.\n")
        out.write(f"design {report.get('top', '')}\n")
        out.write(f"commit {commit} (the newest commit that changed a build input; the tree was clean)\n")
        out.write(f"signoff {verdict} (signoff {report.get('version', '')}, {args.report})\n")
        if report.get("not_run"):
            out.write(f"not_run {' '.join(report['not_run'])}\n")
        for name, (kind, source) in sorted(signed_off.items()):
            out.write(f"signed_off {name} is the {kind} file that the sign-off read ({source})\n")
        for source, (digest, text) in sorted(made.items()):
            out.write(f"made {source} {digest} read by the sign-off, not delivered: {text}\n")
        out.write("# Delivered files by name, bytes, SHA-256 and contents. To check them:\n")
        out.write("#   awk '$1 == \"file\" {print $4 \"  \" $2}' MANIFEST | sha256sum -c\n")
        for name, (size, digest, text) in sorted(delivered.items()):
            out.write(f"file {name} {size} {digest} {text}\n")
    print(f"{args.out}: {len(delivered)} files at commit {commit[:12]}, sign-off {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
