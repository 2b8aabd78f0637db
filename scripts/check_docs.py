#!/usr/bin/env python3
# ============================================================================
# check_docs.py : the documents parse as reStructuredText without a warning
# ============================================================================

import argparse
import io
import pathlib
import sys

import docutils.core

ROOT = pathlib.Path(__file__).resolve().parent.parent

BROKEN_TABLE = """Title
=====

=====  ====  =====
Name   Use   Code
=====  ====  =====
IDLE   comma K28.5
=====  ====  =====
"""


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(text, settings_overrides={
        "report_level": 2, "halt_level": 5, "warning_stream": stream})
    return stream.getvalue().strip()


def main():
    parser = argparse.ArgumentParser(description="parse the documents")
    parser.add_argument("--self-test", action="store_true", help="check that a broken table fails")
    arguments = parser.parse_args()

    if arguments.self_test:
        found = problems(BROKEN_TABLE)
        if not found:
            sys.exit("check_docs: self-test: a table with text in its column margin passed")
        print(f"check_docs: self-test caught: {found.splitlines()[0]}")
        return 0

    documents = sorted((ROOT / "doc").glob("*.rst"))
    if not documents:
        sys.exit("check_docs: no documents found")
    failed = 0
    for path in documents:
        found = problems(path.read_text())
        if found:
            failed += 1
            print(f"check_docs: {path.relative_to(ROOT)}:\n{found}")
    print(f"check_docs: {len(documents) - failed} of {len(documents)} documents parse cleanly")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
