#!/usr/bin/env python3
"""Write a bad copy of a timing model for the views check's bad-input runner.

usage: mutate.py SOURCE TARGET pin_from OTHER PIN    the pin group PIN taken from the model OTHER
       mutate.py SOURCE TARGET rename PIN NEW        pin PIN renamed to NEW
       mutate.py SOURCE TARGET truncate              the file cut before a pin group near its middle
       mutate.py SOURCE TARGET garble                an unreadable line after the library header
"""
import re
import sys


def pin_group(text, pin):
    match = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
    if not match:
        sys.exit(f"pin {pin} not found")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1
    sys.exit(f"pin {pin} not closed")


def main():
    source, target, action, *rest = sys.argv[1:]
    text = open(source).read()
    if action == "pin_from":
        other = open(rest[0]).read()
        start, end = pin_group(text, rest[1])
        other_start, other_end = pin_group(other, rest[1])
        text = text[:start] + other[other_start:other_end] + text[end:]
    elif action == "rename":
        start, end = pin_group(text, rest[0])
        text = text[:start] + text[start:end].replace(f'pin("{rest[0]}")', f'pin("{rest[1]}")', 1) + text[end:]
    elif action == "truncate":
        # Cut before a pin group near the middle, so that the file ends between groups.
        middle = text.index("\n    pin(", len(text) // 2)
        text = text[:middle + 1]
    elif action == "garble":
        first = text.index("{") + 1
        text = text[:first] + "\n  @@ not liberty @@\n" + text[first:]
    else:
        sys.exit(f"unknown action {action}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
