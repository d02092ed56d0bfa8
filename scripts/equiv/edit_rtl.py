import re
import sys

# edit_rtl.py replace FILE OLD NEW  changes the one line part OLD into NEW.
# edit_rtl.py port FILE AFTER DECLARATION  adds an input after the port AFTER of the module header.
# Each edit must match exactly once, so that a changed source stops the run instead of passing unedited.

command, path = sys.argv[1], sys.argv[2]
text = open(path).read()

if command == "replace":
    old, new = sys.argv[3], sys.argv[4]
    count = text.count(old)
    if count != 1:
        sys.exit(f"edit_rtl: '{old}' found {count} times in {path}")
    text = text.replace(old, new)
elif command == "port":
    after, declaration = sys.argv[3], sys.argv[4]
    header = text[:text.index(");")]
    matches = list(re.finditer(rf"^( *)(input|output) +logic[^\n]*\b{re.escape(after)},[^\n]*\n", header, re.M))
    if len(matches) != 1:
        sys.exit(f"edit_rtl: port {after} found {len(matches)} times in the header of {path}")
    line = matches[0]
    text = text[:line.end()] + f"{line.group(1)}{declaration},\n" + text[line.end():]
else:
    sys.exit(f"edit_rtl: unknown command {command}")

open(path, "w").write(text)
