#!/usr/bin/env python3
import argparse
import re
import sys


# Terms joined by || outside any brackets
def split_terms(expression):
    terms = []
    depth = 0
    start = 0
    index = 0
    while index < len(expression):
        char = expression[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and expression.startswith("||", index):
            terms.append(expression[start:index])
            start = index + 2
            index += 1
        index += 1
    terms.append(expression[start:])
    return [term.strip() for term in terms]


def squeeze(text):
    return re.sub(r"\s+", "", text)


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with one term taken out of a gate enable")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("enable")
    parser.add_argument("term")
    args = parser.parse_args()

    # The enable is written once, and the term matches one of its terms, blanks aside.
    text = open(args.source).read()
    pattern = re.compile(r"(\bassign\s+" + re.escape(args.enable) + r"\s*=)([^;]*);")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{args.source}: {len(matches)} assignments of {args.enable}, expected exactly one")

    match = matches[0]
    terms = split_terms(match.group(2))
    kept = [term for term in terms if squeeze(term) != squeeze(args.term)]
    if len(kept) != len(terms) - 1:
        sys.exit(f"{args.source}: {args.enable} = {match.group(2).strip()} has no single term {args.term}")

    # A gate left without terms never opens.
    expression = " || ".join(kept) if kept else "1'b0"
    changed = text[:match.start()] + f"{match.group(1)} {expression};" + text[match.end():]
    open(args.copy, "w").write(changed)
    print(f"{args.enable}: {match.group(2).strip()} -> {expression}")


if __name__ == "__main__":
    main()
