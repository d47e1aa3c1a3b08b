"""Check of the file names and make targets that documents name"""

# A document is given as FILE, or as FILE=AS to read a copy as if it stood at AS, so that relative
# pictures resolve. Paths in the text are taken from the repository's root, pictures from the
# document's own folder. A path under build/ is an output: it must be a make target or lie below
# one, be named in the Makefile or a make include, or follow --out in the same command.

import argparse
import glob
import os
import re
import subprocess
import sys

MAKE_FILES = ["Makefile"] + sorted(glob.glob("scripts/*.mk")) + sorted(glob.glob("tools/*.mk"))
TOP_FILES = {"Makefile", "README.rst", "design.json"}
PATH_CHARS = r"[\w.*<>\[\]/-]"


def make_database():
    result = subprocess.run(["make", "-qp", "-f", "Makefile", "FORCE"], capture_output=True, text=True)
    if "# Make data base" not in result.stdout:
        sys.exit("doc refs: FAIL make printed no database\n" + result.stderr)
    return result.stdout


def make_variables(database):
    """Simple variables of make's database, by name"""
    variables = {}
    for line in database.splitlines():
        match = re.match(r"^([A-Za-z_][\w]*) :?= (.*)$", line)
        if match:
            variables[match.group(1)] = match.group(2)
    return variables


def expand(text, variables):
    """The make files' text with plain $(NAME) references replaced"""
    for _ in range(4):
        text = re.sub(r"\$\((\w+)\)", lambda match: variables.get(match.group(1), match.group(0)), text)
    return text


def make_targets(database):
    """Every target with a rule in make's database"""
    targets = set()
    not_target = False
    for line in database.splitlines():
        if line.startswith("# Not a target"):
            not_target = True
            continue
        match = re.match(r"^([^\s#:=%][^:=]*?):(?![=:])", line)
        if match and not line.startswith("\t"):
            if not not_target:
                targets.update(match.group(1).split())
            not_target = False
        elif not line.strip():
            not_target = False
    return targets


def literals(text):
    """Inline literals, with line breaks folded"""
    return [" ".join(span.split()) for span in re.findall(r"``(.+?)``", text, re.S)]


def commands_of(span):
    """The targets of each make command in a literal"""
    targets = []
    words = span.split()
    for index, word in enumerate(words):
        if word != "make":
            continue
        for argument in words[index + 1:]:
            if argument in (";", "&&", "||", "|"):
                break
            if argument.startswith("-") or "=" in argument:
                continue
            if not re.fullmatch(r"[A-Za-z][\w.-]*", argument):
                break
            targets.append(argument)
    return targets


def path_exists(path, root):
    pattern = re.sub(r"<[^>]*>", "*", path.rstrip(".,;:"))
    pattern = pattern.replace("[", "[[]")
    return bool(glob.glob(os.path.join(root, pattern)))


def output_known(path, targets, make_text, span):
    path = path.rstrip("/.,;:")
    if any(target == path or target.startswith(path + "/") for target in targets):
        return True
    if path in make_text:
        return True
    return span is not None and re.search(r"--out\s+" + re.escape(path) + r"(\s|$)", span) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("documents", nargs="+", help="FILE or FILE=AS")
    parser.add_argument("--root", default=".")
    parser.add_argument("--verbose", action="store_true", help="print every name checked")
    args = parser.parse_args()

    # Read make's targets and the make files' text
    os.chdir(args.root)
    database = make_database()
    targets = make_targets(database)
    make_text = "".join(open(name).read() for name in MAKE_FILES if os.path.exists(name))
    make_text = expand(make_text, make_variables(database))
    tops = {entry for entry in os.listdir(".") if os.path.isdir(entry)} | {"build"}
    path_pattern = re.compile(r"(?<![\w./-])((?:" + "|".join(re.escape(top) for top in sorted(tops))
                              + r")/" + PATH_CHARS + r"*)")
    review = open("doc/design_review.rst").read()
    pending = {line.split()[0] for line in open("signoff/pending") if line.strip()}
    print(f"doc refs: {len(targets)} make targets, {len(tops)} top folders")

    failures = 0
    for document in args.documents:
        source, _, place = document.partition("=")
        place = place or source
        text = open(source).read()
        counts = {"paths": 0, "targets": 0, "pictures": 0, "rows": 0}

        def fail(message):
            nonlocal failures
            failures += 1
            print(f"doc refs: FAIL {place}: {message}")

        # Check the pictures
        for picture in re.findall(r"^\.\. (?:image|figure):: (\S+)", text, re.M):
            counts["pictures"] += 1
            if not os.path.exists(os.path.join(os.path.dirname(place), picture)):
                fail(f"missing picture {picture}")

        # Check make targets in literals and hyphenated ones in the text
        spans = literals(text)
        named = [target for span in spans for target in commands_of(span)]
        bare = re.sub(r"``.+?``", " ", text, flags=re.S)
        named += re.findall(r"(?<![\w-])make\s+([a-z][a-z0-9]*-[a-z0-9-]*[a-z0-9])", bare)
        for target in sorted(set(named)):
            counts["targets"] += 1
            if args.verbose:
                print(f"doc refs: {place}: make {target}")
            if target not in targets:
                fail(f"missing make target {target}")

        # Check paths in literals and in the text
        found = {}
        for span in spans:
            for path in path_pattern.findall(span):
                found.setdefault(path, []).append(span)
            if span in TOP_FILES:
                found.setdefault(span, []).append(span)
        for path in path_pattern.findall(bare):
            found.setdefault(path, []).append(None)
        for path in sorted(found):
            counts["paths"] += 1
            if args.verbose:
                print(f"doc refs: {place}: path {path}")
            if path.startswith("build/"):
                if not any(output_known(path, targets, make_text, span) for span in found[path]):
                    fail(f"output {path} is made by no target or command")
            elif not path_exists(path, "."):
                fail(f"missing file {path}")

        # Check review rows and pending rows
        for row in sorted(set(re.findall(r"\bR\d+\b", text))):
            counts["rows"] += 1
            if not re.search(r"^" + row + r"\s", review, re.M):
                fail(f"review row {row} is not in doc/design_review.rst")
        for row in sorted(set(re.findall(r"pending row\s+``([^`]+)``", text))):
            counts["rows"] += 1
            if row not in pending:
                fail(f"pending row {row} is not in signoff/pending")

        print(f"doc refs: {place}: {counts['paths']} paths, {counts['targets']} make targets, "
              f"{counts['pictures']} pictures, {counts['rows']} rows")

    if failures:
        print(f"doc refs: FAIL {failures} missing names")
        return 1
    print("doc refs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
