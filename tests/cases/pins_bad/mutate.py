#!/usr/bin/env python3
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
RECTANGLE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


# Each line outside PINS comes alone, each pin statement as its lines.
def pin_statements(path):
    in_pins = False
    statement = []
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not in_pins:
                in_pins = bool(words) and words[0] == "PINS"
                yield line, None, None
                continue
            if words[:2] == ["END", "PINS"]:
                in_pins = False
                yield line, None, None
                continue
            if words and words[0] == "-":
                name = words[1]
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield None, name, statement
                statement = []
                name = None


def main():
    source, target, operation, pin = sys.argv[1:5]
    extra = sys.argv[5:]

    # PLACEMENTS AND DIE
    places = {}
    die_x = None
    for line, name, statement in pin_statements(source):
        if line is not None and line.startswith("DIEAREA"):
            die_x = max(int(value) for value in re.findall(r"-?\d+", line)[0::2])
        if statement is not None:
            found = PLACEMENT.search("".join(statement))
            if found:
                places[name] = (int(found.group(2)), int(found.group(3)))
    names = [pin] + (extra if operation == "swap" else [])
    for name in names:
        if name not in places:
            sys.exit("mutate: no placed pin %s in %s" % (name, source))

    def place(text, x, y):
        return PLACEMENT.sub(lambda found: "+ %s ( %s %s )" % (found.group(1), x, y), text, count=1)

    # REWRITE
    done = 0
    with open(target, "w") as output:
        for line, name, statement in pin_statements(source):
            if line is not None:
                if operation == "drop" and line.startswith("PINS "):
                    line = "PINS %d ;\n" % (int(line.split()[1]) - 1)
                output.write(line)
                continue
            text = "".join(statement)
            x, y = places.get(name, (0, 0))
            if name == pin and operation == "move":
                text = place(text, x + int(extra[0]), y + int(extra[1]))
            elif name == pin and operation == "beyond":
                text = place(text, die_x + int(extra[0]), y)
            elif name == pin and operation == "garble":
                text = place(text, "x", y)
            elif name == pin and operation == "layer":
                text = RECTANGLE.sub(lambda found: found.group(0).replace(found.group(1), extra[0], 1), text, count=1)
            elif name == pin and operation == "widen":
                grow = int(extra[0])
                text = RECTANGLE.sub(lambda found: "+ LAYER %s ( %d %s ) ( %d %s )" % (
                    found.group(1), int(found.group(2)) - grow, found.group(3),
                    int(found.group(4)) + grow, found.group(5)), text, count=1)
            elif name == pin and operation == "drop":
                text = ""
            elif operation == "swap" and name in names:
                other = names[1] if name == names[0] else names[0]
                text = place(text, *places[other])
            else:
                output.write(text)
                continue
            if text == "".join(statement):
                sys.exit("mutate: %s left pin %s as it was" % (operation, name))
            done += 1
            output.write(text)
    if done != len(names):
        sys.exit("mutate: %s changed %d pins, not %d" % (operation, done, len(names)))


if __name__ == "__main__":
    main()
