#!/usr/bin/env python3
import argparse
import re
import sys

import docutils.core
import docutils.nodes
import docutils.utils

# A title whose text follows a paragraph line without a blank line is read as
# paragraph text, and docutils reports nothing, so such an underline is looked
# for in the parsed paragraphs as well.
ADORNMENT = re.compile(r"^\s*([=\-~^\"'`#*+])\1{2,}\s*$")


def check(path):
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        return [(0, f"cannot read: {error}")]

    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": False,
        "input_encoding": "utf-8",
        "traceback": True,
    }
    try:
        tree = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [(0, f"docutils failed: {error}")]

    # Messages of the transforms (unknown targets, for example) stay outside the tree.
    messages = list(tree.findall(docutils.nodes.system_message))
    messages += [message for message in tree.transform_messages if message.parent is None]

    problems = []
    for message in messages:
        if message["level"] < docutils.utils.Reporter.WARNING_LEVEL:
            continue
        level = docutils.utils.Reporter.levels[message["level"]]
        summary = message.children[0].astext() if message.children else ""
        problems.append((message.get("line") or 0, f"{level}: {summary}"))

    for paragraph in tree.findall(docutils.nodes.paragraph):
        lines = paragraph.rawsource.split("\n")
        for offset, line in enumerate(lines[1:], start=1):
            if ADORNMENT.match(line):
                underline = paragraph.line + offset if paragraph.line else 0
                problems.append((underline, f"section underline inside a paragraph, under: {lines[offset - 1].strip()}"))
    return sorted(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="reStructuredText files")
    args = parser.parse_args()

    count = 0
    for path in args.files:
        for line, text in check(path):
            print(f"{path}:{line}: {text}")
            count += 1

    if count:
        print(f"{count} problems in {len(args.files)} files")
        return 1
    print(f"{len(args.files)} files without problems")
    return 0


if __name__ == "__main__":
    sys.exit(main())
