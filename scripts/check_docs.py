#!/usr/bin/env python3
# Document check
import argparse
import os
import re
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("check_docs: ERROR docutils not installed (Debian package python3-docutils)")
    sys.exit(2)

# A document cites another by title and section, never by its file
FILE_CITATION = re.compile(r"(?<![\w/])doc/[\w/]+\.rst")


def parse_messages(path):
    # Parse from the document's own folder, so that include paths resolve
    text = open(path, encoding="utf-8").read()
    settings = {"report_level": 5, "halt_level": 5, "warning_stream": False}
    cwd = os.getcwd()
    os.chdir(os.path.dirname(os.path.abspath(path)))
    try:
        tree = docutils.core.publish_doctree(text, source_path=os.path.basename(path),
                                             settings_overrides=settings)
    finally:
        os.chdir(cwd)
    found = []
    for node in tree.traverse(lambda n: n.tagname == "system_message"):
        if node["level"] >= 2:
            line = node.get("line", "?")
            text = node.children[0].astext() if node.children else node.astext()
            found.append(f"{path}:{line}: {node['type']} {text.splitlines()[0]}")
    return found


def citations(path):
    found = []
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        if line.lstrip().startswith(".. include::"):
            continue
        for match in FILE_CITATION.finditer(line):
            found.append(f"{path}:{number}: cites a file by name: {match.group(0)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents and check their citations")
    parser.add_argument("documents", nargs="+")
    args = parser.parse_args()

    failures = 0
    for path in args.documents:
        if not os.path.isfile(path):
            print(f"check_docs: ERROR {path} not found")
            sys.exit(2)
        problems = parse_messages(path) + citations(path)
        for problem in problems:
            print(f"check_docs: {problem}")
        print(f"check_docs: {path} {'FAIL' if problems else 'ok'}")
        failures += bool(problems)

    print(f"check_docs: {len(args.documents) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
