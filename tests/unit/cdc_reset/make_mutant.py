"""Writes the files of one mutant from mutants.txt into a folder and prints their names."""
import os
import sys

rtl, out, name, table = sys.argv[1:]
edits = []
for line in open(table):
    fields = line.rstrip("\n").split("@")
    if not line.startswith("#") and fields[0] == name:
        edits.append(fields[1:])
if not edits:
    sys.exit(f"mutant: no mutant named {name}")

texts = {}
for file, scope, old, new in edits:
    text = texts.get(file) or open(os.path.join(rtl, file)).read()
    start = 0 if scope == "x" else text.index(scope)
    end = len(text) if scope == "x" else text.index(");", start)
    part = text[start:end]
    if part.count(old) != 1:
        sys.exit(f"mutant: '{old}' is not found once in {file}")
    texts[file] = text[:start] + part.replace(old, new) + text[end:]

for file, text in texts.items():
    open(os.path.join(out, file), "w").write(text)
    print(file)
