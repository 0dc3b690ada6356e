#!/usr/bin/env python3
"""Parse reStructuredText documents and fail on any warning or error."""
import sys

import docutils.core
import docutils.utils


def check(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text, source_path=path,
            settings_overrides={"halt_level": 2, "report_level": 2, "warning_stream": sys.stderr})
    except docutils.utils.SystemMessage as message:
        print(f"{path}: {message}")
        return False
    return True


def main():
    arguments = sys.argv[1:]
    expect_fail = "--expect-fail" in arguments
    paths = [argument for argument in arguments if argument != "--expect-fail"]
    if not paths:
        print("no documents given")
        return 1
    results = [check(path) for path in paths]
    if expect_fail:
        if all(results):
            print("a planted bad document was accepted")
            return 1
        print("planted bad document rejected")
        return 0
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
